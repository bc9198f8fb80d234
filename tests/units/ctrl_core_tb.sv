// ============================================================================
// ctrl_core_tb.sv
// Core smoke test of ring, gating, BIST and run control
// ============================================================================

`timescale 1ns/1ps

module ctrl_core_tb;

  import ldg_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  logic tdm_bclk = 1'b0;
  logic rst_n    = 1'b0;
  logic trig     = 1'b0;
  logic ring_sel = 1'b0;
  logic ring_din = 1'b0;

  always #4.069  clk      = ~clk;
  always #25.0   ring_clk = ~ring_clk;
  always #20.345 tdm_bclk = ~tdm_bclk;

  logic       ring_dout;
  logic [5:0] dac_d [4];
  logic       dac_clk_e;
  logic       dac_clk_s;
  logic [3:0] scan_out;
  logic       stat_run;
  logic       stat_fault;

  ldg_core dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .trig       (trig),
    .tdm_bclk   (tdm_bclk),
    .tdm_fs     (1'b0),
    .tdm_sd     (1'b0),
    .ring_clk   (ring_clk),
    .ring_sel   (ring_sel),
    .ring_din   (ring_din),
    .ring_dout  (ring_dout),
    .dac0_d     (dac_d[0]),
    .dac1_d     (dac_d[1]),
    .dac_clk_e  (dac_clk_e),
    .dac2_d     (dac_d[2]),
    .dac3_d     (dac_d[3]),
    .dac_clk_s  (dac_clk_s),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .stat_run   (stat_run),
    .stat_fault (stat_fault)
  );

  // ==========================================================================
  // Pin monitors
  // ==========================================================================
  // Codes change only at launch edges, and the forwarded clock is high for
  // DAC phases 3 and 4
  int         errors = 0;
  logic [5:0] dac_q [4];
  logic [2:0] phase_q;

  always @(posedge clk) begin
    phase_q <= dut.u_clkrst.dac_phase_q;
    for (int c = 0; c < 4; c++) begin
      dac_q[c] <= dac_d[c];
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < 4; c++) begin
        if ((dac_d[c] !== dac_q[c]) && (phase_q != 3'd4)) begin
          $display("ERROR: DAC code %0d changed away from a launch edge", c);
          errors++;
        end
      end
      if ((dac_clk_e !== ((dut.u_clkrst.dac_phase_q == 3'd3) | (dut.u_clkrst.dac_phase_q == 3'd4))) || (dac_clk_s !== dac_clk_e)) begin
        $display("ERROR: forwarded clock out of phase");
        errors++;
      end
    end
  end

  // ==========================================================================
  // Ring host
  // ==========================================================================
  function automatic logic [79:0] make(input logic [3:0] cmd, input logic [3:0] target,
                                       input logic [7:0] addr, input logic [63:0] data);
    return {cmd, target, addr, data};
  endfunction

  task automatic shift_frame(input logic [79:0] tx, output logic [79:0] rx);
    for (int k = 79; k >= 0; k--) begin
      @(negedge ring_clk);
      ring_sel = 1'b1;
      ring_din = tx[k];
      rx[k]    = ring_dout;
    end
    @(negedge ring_clk);
    ring_sel = 1'b0;
    repeat (15) @(negedge ring_clk);
  endtask

  task automatic transact(input logic [79:0] tx, output logic [79:0] rx);
    logic [79:0] discard;
    shift_frame(tx, discard);
    shift_frame(make(CMD_NOP, 4'd0, 8'd0, 64'd0), rx);
  endtask

  task automatic expect_response(input string what, input logic [79:0] tx,
                                 input logic error, input logic [63:0] data);
    logic [79:0] rx;
    transact(tx, rx);
    if (rx[79] !== 1'b1 || rx[78] !== error || rx[75:64] !== tx[75:64] || rx[63:0] !== data) begin
      $display("ERROR: %s: response %h, expected error %b data %h", what, rx, error, data);
      errors++;
    end
  endtask

  task automatic read_register(input logic [7:0] addr, output logic [63:0] value);
    logic [79:0] rx;
    transact(make(CMD_REG_READ, 4'd0, addr, 64'd0), rx);
    value = rx[63:0];
  endtask

  task automatic check(input string what, input logic condition);
    if (!condition) begin
      $display("ERROR: %s", what);
      errors++;
    end
  endtask

  function automatic logic [63:0] width_mask(int t);
    if (t <= 3) return '1;
    if (t <= 8) return 64'h0000_0000_FFFF_FFFF;
    return 64'h0000_FFFF_FFFF_FFFF;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin : watchdog
    #3ms;
    $display("ERROR: watchdog");
    $finish;
  end

  initial begin
    logic [63:0] value;
    logic [63:0] words [10];
    int          guard;

    // The divider has no reset; give it a start value in this four-state run
    dut.u_clkrst.dac_phase_q = 3'd6;
    #250;
    rst_n = 1'b1;
    #3us;

    // Registers and every memory from IDLE, through the closed root gate
    expect_response("ID", make(CMD_REG_READ, 4'd0, REG_ID, 64'd0), 1'b0, CHIP_ID);
    read_register(REG_STATUS, value);
    check("IDLE after the reset clear", value[2:0] == 3'b000);
    for (int t = 0; t < 10; t++) begin
      words[t] = {$urandom, $urandom} & width_mask(t);
      if (t != 1) begin
        expect_response("memory write", make(CMD_MEM_WRITE, 4'(t), 8'd33, words[t]), 1'b0, 64'd0);
      end
    end
    words[1] = words[0];
    for (int t = 0; t < 10; t++) begin
      expect_response("memory read", make(CMD_MEM_READ, 4'(t), 8'd33, 64'd0), 1'b0, words[t]);
    end
    expect_response("harmonic term", make(CMD_MEM_WRITE, TGT_TONE_STATE, 8'd19, 64'hC001_0000_0000_0000), 1'b0, 64'd0);
    expect_response("integrator of tone 19", make(CMD_MEM_READ, TGT_CORR_ACC, 8'(144 + 32 + 0 + 1), 64'd0),
                    1'b0, 64'h0000_C001_0000_0000);

    // Start refused before tables_valid
    expect_response("start", make(CMD_REG_WRITE, 4'd0, REG_COMMAND, 64'h1), 1'b0, 64'd0);
    read_register(REG_STATUS, value);
    check("start refused", value[9] & ~value[0]);

    // BIST from IDLE
    expect_response("tables valid", make(CMD_REG_WRITE, 4'd0, REG_CONTROL, 64'h1), 1'b0, 64'd0);
    expect_response("BIST start", make(CMD_REG_WRITE, 4'd0, REG_COMMAND, 64'h4), 1'b0, 64'd0);
    expect_response("memory refused in BIST", make(CMD_MEM_READ, TGT_COEF, 8'd0, 64'd0), 1'b1, 64'd0);
    guard = 0;
    do begin
      read_register(REG_STATUS, value);
      guard++;
    end while (!value[3] && guard < 20);
    check("BIST done", value[3] & ~value[2] & ~value[12]);
    expect_response("BIST result", make(CMD_REG_READ, 4'd0, REG_BIST_RESULT, 64'd0), 1'b0, 64'd0);
    expect_response("tables_valid cleared by BIST", make(CMD_REG_READ, 4'd0, REG_CONTROL, 64'd0), 1'b0, 64'd0);
    expect_response("history cleared after BIST", make(CMD_MEM_READ, TGT_HIST1, 8'd33, 64'd0), 1'b0, 64'd0);
    check("no fault after a clean BIST", ~stat_fault);

    // Run from a trigger, then memory rules in RUN
    expect_response("tables valid", make(CMD_REG_WRITE, 4'd0, REG_CONTROL, 64'h1), 1'b0, 64'd0);
    trig = 1'b1;
    #5us;
    check("stat_run after the start clear", stat_run);
    read_register(REG_SAMPLE_COUNT, value);
    check("sample periods counted", value != 64'd0);
    expect_response("RUN: history refused", make(CMD_MEM_READ, TGT_HIST0, 8'd0, 64'd0), 1'b1, 64'd0);
    expect_response("RUN: parameter write", make(CMD_MEM_WRITE, TGT_TONE_PARAM, 8'd45, 64'h5A5A), 1'b0, 64'd0);
    expect_response("RUN: parameter read", make(CMD_MEM_READ, TGT_TONE_PARAM, 8'd45, 64'd0), 1'b0, 64'h5A5A);

    // Mute from CONTROL at the next launch edge, then stop
    expect_response("mute channel 2", make(CMD_REG_WRITE, 4'd0, REG_CONTROL, 64'h11), 1'b0, 64'd0);
    #200;
    check("channel 2 muted", dac_d[2] == MUTE_CODE);
    expect_response("stop", make(CMD_REG_WRITE, 4'd0, REG_COMMAND, 64'h2), 1'b0, 64'd0);
    #100;
    check("stop ends the run", ~stat_run);
    for (int c = 0; c < 4; c++) begin
      check("muted after stop", dac_d[c] == MUTE_CODE);
    end

    // Soft reset of the datapath clears tables_valid and the histories
    expect_response("dp_reset", make(CMD_REG_WRITE, 4'd0, REG_COMMAND, 64'h10), 1'b0, 64'd0);
    expect_response("tables_valid after dp_reset", make(CMD_REG_READ, 4'd0, REG_CONTROL, 64'd0), 1'b0, 64'h10);
    expect_response("SCRATCH kept", make(CMD_REG_READ, 4'd0, REG_SCRATCH, 64'd0), 1'b0, 64'd0);

    if (errors == 0) begin
      $display("ctrl_core: ring, gated memory access, BIST and run control checked on the core");
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
