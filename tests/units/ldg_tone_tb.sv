// ============================================================================
// ldg_tone_tb.sv
// Tone engine against the model, bit for bit
// ============================================================================

`timescale 1ns/1ps

module ldg_tone_tb;

  localparam int PERIODS = 24;
  localparam int WRITES  = 12;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        run = 1'b0;
  logic        run_early = 1'b0;
  logic        clear = 1'b0;
  logic        clear_early = 1'b0;
  logic [9:0]  cyc = '0;
  logic [9:0]  cyc_early = '0;

  // The unit registers run, clear and cyc on arrival, so the bench drives the
  // early copies and keeps its own time base one cycle later, as the unit sees it.
  always_ff @(posedge clk) begin
    run   <= run_early;
    clear <= clear_early;
    cyc   <= cyc_early;
    if (run_early) begin
      cyc_early <= (cyc_early == 10'd639) ? 10'd0 : cyc_early + 10'd1;
    end
  end


  logic        param_req;
  logic [5:0]  param_addr;
  logic [63:0] param_rdata;
  logic        state_req;
  logic        state_we;
  logic [5:0]  state_addr;
  logic [63:0] state_wdata;
  logic [63:0] state_wmask;
  logic [63:0] state_rdata;
  logic        sine_req;
  logic [7:0]  sine_addr;
  logic [63:0] sine_rdata;
  logic        tone_valid;
  logic [95:0] tone_sample;

  always #4.069 clk = ~clk;

  ldg_tone dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .run_early   (run_early),
    .clear_early (clear_early),
    .cyc_early   (cyc_early),
    .param_req   (param_req),
    .param_addr  (param_addr),
    .param_gnt   (param_req),
    .param_rdata (param_rdata),
    .state_req   (state_req),
    .state_we    (state_we),
    .state_addr  (state_addr),
    .state_wdata (state_wdata),
    .state_wmask (state_wmask),
    .state_gnt   (state_req),
    .state_rdata (state_rdata),
    .sine_req    (sine_req),
    .sine_addr   (sine_addr),
    .sine_gnt    (sine_req),
    .sine_rdata  (sine_rdata),
    .tone_valid  (tone_valid),
    .tone_sample (tone_sample)
  );

  // --------------------------------------------------------------------------
  // Memories with two-cycle read latency
  // --------------------------------------------------------------------------
  logic [63:0] param_mem [64];
  logic [63:0] state_mem [64];
  logic [63:0] sine_mem  [256];
  logic [63:0] state_final [64];
  logic [95:0] expect_sample [PERIODS];
  logic [39:0] writes [WRITES];

  logic [63:0] param_pipe;
  logic [63:0] state_pipe;
  logic [63:0] sine_pipe;
  logic        sine_read;

  // host port: quadrature writes, lower priority than the tone engine
  logic        host_req;
  logic [5:0]  host_addr;
  logic [15:0] host_value;

  always_ff @(posedge clk) begin
    param_pipe <= param_req ? param_mem[param_addr] : 64'hDEAD_BEEF_DEAD_BEEF;
    param_rdata <= param_pipe;
    // the wrapper holds its read data until the next read
    sine_pipe <= sine_req ? sine_mem[sine_addr] : 64'hDEAD_BEEF_DEAD_BEEF;
    sine_read <= sine_req;
    if (sine_read) begin
      sine_rdata <= sine_pipe;
    end
    state_pipe <= (state_req & ~state_we) ? state_mem[state_addr] : 64'hDEAD_BEEF_DEAD_BEEF;
    state_rdata <= state_pipe;
    if (state_req & state_we) begin
      state_mem[state_addr] <= (state_mem[state_addr] & ~state_wmask) | (state_wdata & state_wmask);
    end else if (host_req) begin
      state_mem[host_addr][63:48] <= host_value;
    end
  end

  // --------------------------------------------------------------------------
  // Sample-period counter and checks
  // --------------------------------------------------------------------------
  int period = 0;
  int errors = 0;
  int valids = 0;

  always_ff @(posedge clk) begin
    if (run) begin
      if (cyc == 10'd639) begin
        period <= period + 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tone_valid) begin
      valids <= valids + 1;
      if (cyc != 10'd160) begin
        $display("tone_valid at cyc %0d", cyc);
        errors <= errors + 1;
      end
      if (period < PERIODS && tone_sample !== expect_sample[period]) begin
        $display("period %0d: sample %h, expected %h", period, tone_sample, expect_sample[period]);
        errors <= errors + 1;
      end
    end
  end

  // quadrature write at 4t+2 of the listed period
  always_comb begin
    host_req   = 1'b0;
    host_addr  = '0;
    host_value = '0;
    for (int i = 0; i < WRITES; i++) begin
      if (run && period == int'(writes[i][39:24]) && cyc == {2'b00, writes[i][21:16], 2'b10}) begin
        host_req   = 1'b1;
        host_addr  = writes[i][21:16];
        host_value = writes[i][15:0];
      end
    end
  end

  initial begin
    $readmemh("tests/cases/units/tone_param.hex", param_mem);
    $readmemh("tests/cases/units/tone_state.hex", state_mem);
    $readmemh("tests/cases/units/tone_state_final.hex", state_final);
    $readmemh("tests/cases/units/tone_expect.hex", expect_sample);
    $readmemh("tests/cases/units/tone_writes.hex", writes);
    $readmemh("tests/cases/sine_table.hex", sine_mem);

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    clear_early <= 1'b1;
    @(posedge clk);
    clear_early <= 1'b0;
    run_early <= 1'b1;
    wait (period == PERIODS);
    run_early <= 1'b0;
    repeat (4) @(posedge clk);

    for (int w = 0; w < 64; w++) begin
      if (state_mem[w] !== state_final[w]) begin
        $display("state word %0d: %h, expected %h", w, state_mem[w], state_final[w]);
        errors++;
      end
    end
    if (valids != PERIODS) begin
      $display("%0d tone_valid pulses, expected %0d", valids, PERIODS);
      errors++;
    end
    if (errors == 0) begin
      $display("ldg_tone: %0d periods match the model", PERIODS);
      $display("UNIT PASS");
    end else begin
      $display("ldg_tone: %0d mismatches", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
