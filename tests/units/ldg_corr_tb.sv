// ============================================================================
// ldg_corr_tb.sv
// Correlator against the model, bit for bit
// ============================================================================

`timescale 1ns/1ps

module ldg_corr_tb;

  localparam int MAX_SLOTS  = 8192;
  localparam int MAX_EVENTS = 1024;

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

  logic        slot_valid = 1'b0;
  logic [1:0]  slot_chan = '0;
  logic [23:0] slot_data = '0;
  logic [2:0]  window_log2;

  logic        sine_req;
  logic [7:0]  sine_addr;
  logic [63:0] sine_rdata;
  logic        param_req;
  logic [5:0]  param_addr;
  logic        param_gnt;
  logic [63:0] param_rdata;
  logic        state_req;
  logic [5:0]  state_addr;
  logic        state_gnt;
  logic [63:0] state_rdata;
  logic        acc_req;
  logic        acc_we;
  logic [7:0]  acc_addr;
  logic [47:0] acc_wdata;
  logic [47:0] acc_wmask;
  logic [47:0] acc_rdata;
  logic        end_valid;
  logic [1:0]  end_chan;
  logic        end_bank;
  logic [15:0] end_age;

  always #4.069 clk = ~clk;

  ldg_corr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .run_early   (run_early),
    .clear_early (clear_early),
    .cyc_early   (cyc_early),
    .slot_valid  (slot_valid),
    .slot_chan   (slot_chan),
    .slot_data   (slot_data),
    .window_log2 (window_log2),
    .sine_req    (sine_req),
    .sine_addr   (sine_addr),
    .sine_gnt    (sine_req),
    .sine_rdata  (sine_rdata),
    .param_req   (param_req),
    .param_addr  (param_addr),
    .param_gnt   (param_gnt),
    .param_rdata (param_rdata),
    .state_req   (state_req),
    .state_addr  (state_addr),
    .state_gnt   (state_gnt),
    .state_rdata (state_rdata),
    .acc_req     (acc_req),
    .acc_we      (acc_we),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_wmask   (acc_wmask),
    .acc_gnt     (acc_req),
    .acc_rdata   (acc_rdata),
    .end_valid   (end_valid),
    .end_chan    (end_chan),
    .end_bank    (end_bank),
    .end_age     (end_age)
  );

  // --------------------------------------------------------------------------
  // Memories; the tone engine's reads and phase write-backs take priority
  // --------------------------------------------------------------------------
  logic [63:0] param_mem [64];
  logic [63:0] state_mem [64];
  logic [63:0] sine_mem  [256];
  logic [47:0] acc_mem   [256];
  logic [47:0] acc_expect [256];
  logic [55:0] slots [MAX_SLOTS];
  logic [3:0]  events [MAX_EVENTS];
  logic [31:0] counts [3];

  logic        tone_read;
  logic        tone_write;
  logic [5:0]  tone_index;
  logic        withhold;
  int unsigned seed = 1;

  always_comb begin
    tone_read  = run & (cyc[1:0] == 2'd0) & (cyc < 10'd144);
    tone_write = run & (cyc[1:0] == 2'd1) & (cyc >= 10'd5) & (cyc < 10'd149);
    tone_index = tone_read ? cyc[7:2] : 6'(cyc[7:2] - 6'd1);
  end

  // extra withheld grants, as from arbitration the correlator cannot see
  always_ff @(posedge clk) begin
    withhold <= ($urandom(seed) % 4) == 0;
    seed     <= seed + 1;
  end

  assign param_gnt = param_req & ~tone_read & ~withhold;
  assign state_gnt = state_req & ~tone_read & ~tone_write & ~withhold;

  logic [63:0] param_pipe;
  logic [63:0] state_pipe;
  logic [63:0] sine_pipe;
  logic        sine_read;
  logic [47:0] acc_pipe;

  always_ff @(posedge clk) begin
    param_pipe  <= param_gnt ? param_mem[param_addr] : 64'hDEAD_BEEF_DEAD_BEEF;
    param_rdata <= param_pipe;
    state_pipe  <= state_gnt ? state_mem[state_addr] : 64'hDEAD_BEEF_DEAD_BEEF;
    state_rdata <= state_pipe;
    // the sine wrapper holds its read data until the next read
    sine_pipe   <= sine_req ? sine_mem[sine_addr] : 64'hDEAD_BEEF_DEAD_BEEF;
    sine_read   <= sine_req;
    if (sine_read) begin
      sine_rdata <= sine_pipe;
    end
    acc_pipe    <= (acc_req & ~acc_we) ? acc_mem[acc_addr] : 48'hBAD0_BAD0_BAD0;
    acc_rdata   <= acc_pipe;
    if (acc_req & acc_we) begin
      acc_mem[acc_addr] <= (acc_mem[acc_addr] & ~acc_wmask) | (acc_wdata & acc_wmask);
    end
    if (tone_write) begin
      state_mem[tone_index][47:0] <= state_mem[tone_index][47:0] + param_mem[tone_index][47:0];
    end
  end

  // --------------------------------------------------------------------------
  // Run time base and slot hand-off
  // --------------------------------------------------------------------------
  int cycle = 0;
  int slot_next = 0;
  int event_count = 0;
  int errors = 0;
  int max_age = 0;

  always_ff @(posedge clk) begin
    if (run) begin
      cycle <= cycle + 1;
    end
  end

  always_comb begin
    slot_valid = 1'b0;
    slot_chan  = '0;
    slot_data  = '0;
    if (run && slot_next < int'(counts[0]) && int'(slots[slot_next][55:26]) == cycle) begin
      slot_valid = 1'b1;
      slot_chan  = slots[slot_next][25:24];
      slot_data  = slots[slot_next][23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      slot_next <= slot_next + 1;
    end
    if (end_valid) begin
      event_count <= event_count + 1;
      if (int'(end_age) > max_age) begin
        max_age <= int'(end_age);
      end
      if (event_count >= int'(counts[1]) || {end_chan, end_bank} !== events[event_count][2:0]) begin
        $display("window end %0d: channel %0d bank %0d, expected %h", event_count, end_chan, end_bank, events[event_count]);
        errors <= errors + 1;
      end
    end
  end

  initial begin
    $readmemh("tests/cases/units/corr_param.hex", param_mem);
    $readmemh("tests/cases/units/corr_state.hex", state_mem);
    $readmemh("tests/cases/units/corr_slots.hex", slots);
    $readmemh("tests/cases/units/corr_acc.hex", acc_expect);
    $readmemh("tests/cases/units/corr_events.hex", events);
    $readmemh("tests/cases/units/corr_counts.hex", counts);
    $readmemh("tests/cases/sine_table.hex", sine_mem);
    window_log2 = counts[2][2:0];
    for (int w = 0; w < 256; w++) begin
      acc_mem[w] = '0;
    end

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    clear_early <= 1'b1;
    @(posedge clk);
    clear_early <= 1'b0;
    run_early <= 1'b1;
    wait (slot_next == int'(counts[0]));
    repeat (400) @(posedge clk);
    run_early <= 1'b0;
    @(posedge clk);

    for (int w = 0; w < 256; w++) begin
      if (acc_mem[w] !== acc_expect[w]) begin
        if (errors < 20) begin
          $display("acc word %0d: %h, expected %h", w, acc_mem[w], acc_expect[w]);
        end
        errors++;
      end
    end
    if (event_count != int'(counts[1])) begin
      $display("%0d window ends, expected %0d", event_count, counts[1]);
      errors++;
    end
    if (errors == 0) begin
      $display("ldg_corr: %0d slots, %0d window ends match the model, age at window end up to %0d cycles", counts[0], event_count, max_age);
      $display("UNIT PASS");
    end else begin
      $display("ldg_corr: %0d mismatches", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
