// ============================================================================
// ldg_chain_tb.sv
// Sequencer, lanes, CIC, shaper and DAC outputs against the model
// ============================================================================

`timescale 1ns/1ps

module ldg_chain_tb;
  import ldg_pkg::NS_ORDER;
  import ldg_coef_pkg::HB_COEF;

  localparam int PERIODS  = 100;
  localparam int CODES    = PERIODS * 128;
  localparam int SLOTS    = 4 * PERIODS + 1;
  localparam int TONE_CYC = 160;

  logic       clk;
  logic       rst_n;
  logic       run_early;
  logic       clear_early;
  logic [9:0] cyc_early;
  logic       tone_valid;
  logic [95:0] tone_sample;

  initial clk = 1'b0;
  always #4 clk = ~clk;

  // ==========================================================================
  // Sequencer and coefficient memory
  // ==========================================================================
  logic       coef_req;
  logic [7:0] coef_addr;
  logic [31:0] coef_rdata;
  logic       hist_req_common;
  logic       hist_we_common;
  logic [7:0] hist_addr_common;
  logic [1:0] hist_source;
  logic       mac_valid;
  logic       mac_first;
  logic       mac_second;
  logic       capture_odd;
  logic       capture_first;
  logic       capture_third;
  logic       final_low;
  logic       final_high;
  logic       out_load;
  logic [1:0] out_select;

  ldg_hb_seq u_seq (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .run_early     (run_early),
    .clear_early   (clear_early),
    .tone_valid    (tone_valid),
    .coef_req      (coef_req),
    .coef_addr     (coef_addr),
    .coef_gnt      (1'b1),
    .hist_req      (hist_req_common),
    .hist_we       (hist_we_common),
    .hist_addr     (hist_addr_common),
    .hist_source   (hist_source),
    .mac_valid     (mac_valid),
    .mac_first     (mac_first),
    .mac_second    (mac_second),
    .capture_odd   (capture_odd),
    .capture_first (capture_first),
    .capture_third (capture_third),
    .final_low     (final_low),
    .final_high    (final_high),
    .out_load      (out_load),
    .out_select    (out_select)
  );

  logic [31:0] coef_mem [256];
  logic [31:0] coef_stage;

  always_ff @(posedge clk) begin
    if (coef_req) begin
      coef_stage <= coef_mem[coef_addr];
    end else begin
      coef_stage <= $urandom();
    end
    coef_rdata <= coef_stage;
  end

  // ==========================================================================
  // Four channels
  // ==========================================================================
  logic [5:0]       code [4];
  logic             overload [4];
  logic             hb_valid [4];
  logic [23:0]      hb_sample [4];
  logic [25:0]      cic_sample [4];
  logic [3:0][25:0] shaper_in;
  logic [3:0][5:0]  shaper_code;
  logic [3:0]       shaper_overload;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic        hist_req;
    logic        hist_we;
    logic [7:0]  hist_addr;
    logic [31:0] hist_wdata;
    logic [31:0] hist_wmask;
    logic [31:0] hist_rdata;
    logic [31:0] hist_stage;
    logic [31:0] hist_mem [256];

    ldg_hb_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (1'b0),
      .run_early       (run_early),
      .clear_early     (clear_early),
      .tone_valid      (tone_valid),
      .tone_sample     (tone_sample[24*c +: 24]),
      .ctl_hist_req    (hist_req_common),
      .ctl_hist_we     (hist_we_common),
      .ctl_hist_addr   (hist_addr_common),
      .ctl_hist_source (hist_source),
      .mac_valid       (mac_valid),
      .mac_first       (mac_first),
      .mac_second      (mac_second),
      .capture_odd     (capture_odd),
      .capture_first   (capture_first),
      .capture_third   (capture_third),
      .final_low       (final_low),
      .final_high      (final_high),
      .out_load        (out_load),
      .out_select      (out_select),
      .coef_rdata      (coef_rdata),
      .hist_req        (hist_req),
      .hist_we         (hist_we),
      .hist_addr       (hist_addr),
      .hist_wdata      (hist_wdata),
      .hist_wmask      (hist_wmask),
      .hist_gnt        (1'b1),
      .hist_rdata      (hist_rdata),
      .hb_valid        (hb_valid[c]),
      .hb_sample       (hb_sample[c])
    );

    // latency-2 memory: macro read at the edge, wrapper register one edge later
    always_ff @(posedge clk) begin
      if (hist_req && hist_we) begin
        hist_mem[hist_addr] <= (hist_mem[hist_addr] & ~hist_wmask) | (hist_wdata & hist_wmask);
        hist_stage <= $urandom();
      end else if (hist_req) begin
        hist_stage <= hist_mem[hist_addr];
      end else begin
        hist_stage <= $urandom();
      end
      hist_rdata <= hist_stage;
    end

    ldg_cic u_cic (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (1'b0),
      .run_early   (run_early),
      .clear_early (clear_early),
      .cyc_early   (cyc_early),
      .hb_valid    (hb_valid[c]),
      .hb_sample   (hb_sample[c]),
      .out_sample  (cic_sample[c])
    );

    assign shaper_in[c] = cic_sample[c];
    assign code[c] = shaper_code[c];
    assign overload[c] = shaper_overload[c];
  end

  // ==========================================================================
  // Shared shaper
  // ==========================================================================
  ldg_shaper u_shaper (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .run_early     (run_early),
    .clear_early   (clear_early),
    .cyc_early     (cyc_early),
    .in_sample     (shaper_in),
    .overload_test (4'b0000),
    .code          (shaper_code),
    .overload      (shaper_overload)
  );

  // ==========================================================================
  // DAC outputs
  // ==========================================================================
  logic       dac_launch;
  logic       dac_clk_next;
  logic [5:0] pins [4];
  logic       dac_clk [2];
  logic [1:0] mute_pair [2];

  for (genvar p = 0; p < 2; p++) begin : g_pair
    ldg_dac_out u_dac (
      .clk          (clk),
      .dac_launch   (dac_launch),
      .dac_clk_next (dac_clk_next),
      .mute         (mute_pair[p]),
      .code_a       (code[2*p]),
      .code_b       (code[2*p+1]),
      .d_a          (pins[2*p]),
      .d_b          (pins[2*p+1]),
      .dac_clk      (dac_clk[p])
    );
  end

  // ==========================================================================
  // Vectors and checks
  // ==========================================================================
  logic [95:0]  samples [PERIODS];
  logic [95:0]  hb_expect [SLOTS];
  logic [127:0] cic_expect [CODES];
  logic [31:0]  code_expect [CODES];
  int           errors;
  int           checked;
  int           slot [4];

  task automatic report(input string what, input int index, input int channel, input logic [63:0] got, input logic [63:0] want);
    errors++;
    if (errors < 12) begin
      $display("MISMATCH %s %0d channel %0d: got %0h want %0h", what, index, channel, got, want);
    end
  endtask

  // One run from a clear, with the tone engine's pulse at cycle TONE_CYC
  task automatic run_chain(input bit check_pins, input int periods, input logic [3:0] mute);
    int t;
    int j;
    int s;

    for (int c = 0; c < 4; c++) begin
      slot[c] = 0;
    end
    for (int w = 0; w < 256; w++) begin
      g_channel[0].hist_mem[w] = (w < 160) ? '0 : $urandom();
      g_channel[1].hist_mem[w] = (w < 160) ? '0 : $urandom();
      g_channel[2].hist_mem[w] = (w < 160) ? '0 : $urandom();
      g_channel[3].hist_mem[w] = (w < 160) ? '0 : $urandom();
    end

    // The units register run, clear and cyc on arrival, so each is driven one
    // cycle ahead of the cycle it belongs to.
    run_early = 1'b0;
    clear_early = 1'b1;
    @(posedge clk);
    #1;
    clear_early = 1'b0;
    repeat (7) @(posedge clk);
    #1;
    run_early = 1'b1;
    cyc_early = 10'd0;
    @(posedge clk);
    #1;

    for (t = 0; t < 640 * periods; t++) begin
      run_early = (t + 1 < 640 * periods);
      cyc_early = 10'((t + 1) % 640);
      tone_valid = (t % 640 == TONE_CYC);
      tone_sample = tone_valid ? samples[t / 640] : 96'(0);
      dac_launch = (t % 5 == 4);
      dac_clk_next = (t % 5 == 2) || (t % 5 == 3);
      mute_pair[0] = mute[1:0];
      mute_pair[1] = mute[3:2];
      #1;

      // forwarded clock high in DAC phases 3 and 4
      if (t >= 1) begin
        checked++;
        if (dac_clk[0] !== (t % 5 >= 3) || dac_clk[1] !== (t % 5 >= 3)) begin
          report("dac clock", t, 0, 64'(dac_clk[0]), 64'(t % 5 >= 3));
        end
      end

      // lanes: one hand-off every 160 cycles
      for (int c = 0; c < 4; c++) begin
        if (hb_valid[c]) begin
          checked++;
          if (hb_sample[c] !== hb_expect[slot[c]][24*c +: 24]) begin
            report("hb slot", slot[c], c, 64'(hb_sample[c]), 64'(hb_expect[slot[c]][24*c +: 24]));
          end
          slot[c]++;
        end
      end

      // CIC output s holds from cycle 5s + 6
      if (t % 5 == 1 && t >= 6) begin
        s = (t - 6) / 5;
        for (int c = 0; c < 4; c++) begin
          checked++;
          if (cic_sample[c] !== cic_expect[s][32*c +: 26]) begin
            report("cic step", s, c, 64'(cic_sample[c]), 64'(cic_expect[s][32*c +: 26]));
          end
        end
      end

      // code j in the launch cycle 5j + 4, and on the pins after the launch edge
      if (t % 5 == 4) begin
        j = (t - 4) / 5;
        for (int c = 0; c < 4; c++) begin
          checked++;
          if (code[c] !== code_expect[j][8*c +: 6]) begin
            report("code", j, c, 64'(code[c]), 64'(code_expect[j][8*c +: 6]));
          end
          if (overload[c] !== 1'b0) begin
            report("overload", j, c, 64'(overload[c]), 64'(0));
          end
        end
      end
      if (check_pins && t % 5 == 0 && t >= 5) begin
        j = t / 5 - 1;
        for (int c = 0; c < 4; c++) begin
          checked++;
          if (pins[c] !== (mute[c] ? 6'd32 : code_expect[j][8*c +: 6])) begin
            report("pin code", j, c, 64'(pins[c]), 64'(mute[c] ? 6'd32 : code_expect[j][8*c +: 6]));
          end
        end
      end
      @(posedge clk);
      #1;
    end
    run_early = 1'b0;
    tone_valid = 1'b0;
  endtask

  initial begin
    string path;

    rst_n = 1'b0;
    run_early = 1'b0;
    clear_early = 1'b0;
    cyc_early = '0;
    tone_valid = 1'b0;
    tone_sample = '0;
    dac_launch = 1'b0;
    dac_clk_next = 1'b0;
    mute_pair[0] = '0;
    mute_pair[1] = '0;
    errors = 0;
    checked = 0;
    for (int w = 0; w < 256; w++) begin
      coef_mem[w] = (w < 80) ? HB_COEF[w] : $urandom();
    end
    $readmemh("tests/cases/units/chain_in.hex", samples);
    $readmemh("tests/cases/units/chain_hb.hex", hb_expect);
    $readmemh("tests/cases/units/chain_cic.hex", cic_expect);
    path = $sformatf("tests/cases/units/chain_o%0d_codes.hex", NS_ORDER);
    $readmemh(path, code_expect);

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // a full run, a muted run stopped part-way, and a restart
    run_chain(1'b1, PERIODS, 4'b0000);
    run_chain(1'b1, 37, 4'b0110);
    repeat (50) @(posedge clk);
    #1;
    run_chain(1'b1, 72, 4'b0000);
    if (errors == 0 && checked > 0) begin
      $display("PASS ldg_chain order %0d, %0d checks", NS_ORDER, checked);
    end else begin
      $display("FAIL ldg_chain order %0d, %0d of %0d checks wrong", NS_ORDER, errors, checked);
      $fatal(1, "ldg_chain mismatch");
    end
    $finish;
  end

endmodule
