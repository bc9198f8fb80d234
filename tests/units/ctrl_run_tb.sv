// ============================================================================
// ctrl_run_tb.sv
// Unit testbench of run control and clock gating
// ============================================================================

`timescale 1ns/1ps

module ctrl_run_tb;

  import ldg_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk      = 1'b0;
  logic tdm_bclk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n    = 1'b0;
  logic trig     = 1'b0;

  always #4.069  clk      = ~clk;
  always #20.345 tdm_bclk = ~tdm_bclk;
  always #25.0   ring_clk = ~ring_clk;

  // ==========================================================================
  // Device
  // ==========================================================================
  logic        clk_aon;
  logic        clk_run;
  logic        clk_tdm;
  logic        clk_ring;
  logic        rst_aon_n;
  logic        rst_dp_n;
  logic        rst_tdm_aon_n;
  logic        rst_tdm_n;
  logic        rst_ring_n;
  logic        run_clock_live;
  logic        trig_sync;
  logic [2:0]  dac_phase;

  assign dac_phase = u_clkrst.dac_phase_q;
  logic        dac_launch;
  logic        dac_launch_next;
  logic        dac_clk_next;

  logic        cmd_start = 1'b0;
  logic        cmd_stop = 1'b0;
  logic        cmd_bist = 1'b0;
  logic        tables_valid = 1'b0;
  logic [3:0]  control_mute = 4'd0;
  logic [3:0]  window_log2 = 4'd0;
  logic [3:0]  overload = 4'd0;
  logic        bist_done = 1'b0;
  logic        dp_reset_request = 1'b0;

  logic        running;
  logic        clearing;
  logic        bist_busy;
  logic        clear;
  logic        run_early;
  logic        clear_early;
  logic [9:0]  cyc;
  logic [31:0] sample_count;
  logic [2:0]  run_window_log2;
  logic        bist_request;
  logic        bist_end;
  logic        start_refused;
  logic        clock_request;
  logic [3:0]  mute;
  logic        clear_hist_req;
  logic [3:0]  clear_hist_gnt;
  logic        clear_acc_req;
  logic        clear_acc_gnt;
  logic [7:0]  clear_addr;

  ldg_clkrst u_clkrst (
    .clk               (clk),
    .rst_n             (rst_n),
    .tdm_bclk          (tdm_bclk),
    .ring_clk          (ring_clk),
    .trig              (trig),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .run_clock_request (clock_request),
    .dp_reset_request  (dp_reset_request),
    .tdm_reset_request (1'b0),
    .clk_aon           (clk_aon),
    .clk_run           (clk_run),
    .clk_tdm           (clk_tdm),
    .clk_ring          (clk_ring),
    .rst_aon_n         (rst_aon_n),
    .rst_dp_n          (rst_dp_n),
    .rst_tdm_aon_n     (rst_tdm_aon_n),
    .rst_tdm_n         (rst_tdm_n),
    .rst_ring_n        (rst_ring_n),
    .run_clock_live    (run_clock_live),
    .trig_sync         (trig_sync),
    .dac_launch        (dac_launch),
    .dac_launch_next   (dac_launch_next),
    .dac_clk_next      (dac_clk_next)
  );

  ldg_run_ctrl dut (
    .clk             (clk_aon),
    .rst_n           (rst_dp_n),
    .rst_aon_n       (rst_aon_n),
    .test_mode       (1'b0),
    .run_clock_live  (run_clock_live),
    .dac_launch_next (dac_launch_next),
    .trig_sync       (trig_sync),
    .cmd_start       (cmd_start),
    .cmd_stop        (cmd_stop),
    .cmd_bist        (cmd_bist),
    .tables_valid    (tables_valid),
    .control_mute    (control_mute),
    .window_log2     (window_log2),
    .overload        (overload),
    .bist_done       (bist_done),
    .running         (running),
    .clearing        (clearing),
    .bist_busy       (bist_busy),
    .clear           (clear),
    .run_early       (run_early),
    .clear_early     (clear_early),
    .cyc_early       (cyc),
    .sample_count    (sample_count),
    .run_window_log2 (run_window_log2),
    .bist_request    (bist_request),
    .bist_end        (bist_end),
    .start_refused   (start_refused),
    .clock_request   (clock_request),
    .mute            (mute),
    .clear_hist_req  (clear_hist_req),
    .clear_hist_gnt  (clear_hist_gnt),
    .clear_acc_req   (clear_acc_req),
    .clear_acc_gnt   (clear_acc_gnt),
    .clear_addr      (clear_addr)
  );

  // ==========================================================================
  // Memory side on the gated clock
  // ==========================================================================
  // Grants are random, as if other users held the ports now and then
  int   errors = 0;
  logic grant_q = 1'b1;
  logic hist_written [256];
  logic acc_written [256];
  int   run_edges = 0;
  int   refusals = 0;
  int   bist_ends = 0;

  always_ff @(posedge clk_aon) begin
    grant_q <= ($urandom % 4) != 0;
  end

  assign clear_hist_gnt = {4{clear_hist_req & grant_q}};
  assign clear_acc_gnt  = clear_acc_req & grant_q;

  always @(posedge clk_run) begin
    run_edges++;
    if (clear_hist_req & (&clear_hist_gnt)) begin
      hist_written[clear_addr] = 1'b1;
    end
    if (clear_acc_req & clear_acc_gnt) begin
      acc_written[clear_addr] = 1'b1;
    end
  end

  // Requests made while the gate is closed would be lost
  always @(posedge clk_aon) begin
    if ((clear_hist_req | clear_acc_req) & ~run_clock_live) begin
      $display("ERROR: clear request while the gated clock is off");
      errors++;
    end
    refusals  += int'(start_refused);
    bist_ends += int'(bist_end);
  end

  // A unit registers run and cyc once more, so its cycle 0 of every sample
  // period has DAC phase 0, and the flops that leave run control follow the
  // state exactly
  logic       run_unit = 1'b0;
  logic [9:0] cyc_unit = '0;

  always @(posedge clk_aon) begin
    run_unit <= run_early;
    cyc_unit <= cyc;
  end

  always @(posedge clk_aon) begin
    if (run_unit & (cyc_unit == 10'd0) & (dac_phase != 3'd0)) begin
      $display("ERROR: unit cycle 0 at DAC phase %0d", dac_phase);
      errors++;
    end
    if (rst_dp_n & ((run_early != running) | (clear_early != clearing))) begin
      $display("ERROR: run or clear flop out of step with the state");
      errors++;
    end
    if (running & ~clk_run_seen_q) begin
      $display("ERROR: RUN without the gated clock");
      errors++;
    end
  end

  logic clk_run_seen_q;
  always @(posedge clk_aon) begin
    clk_run_seen_q <= run_clock_live;
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================
  task automatic check(input string what, input logic condition);
    if (!condition) begin
      $display("ERROR: %s", what);
      errors++;
    end
  endtask

  task automatic forget_clear();
    for (int a = 0; a < 256; a++) begin
      hist_written[a] = 1'b0;
      acc_written[a]  = 1'b0;
    end
  endtask

  task automatic check_clear(input string what, input int acc_words);
    int hist_count;
    int acc_low;
    int acc_high;
    hist_count = 0;
    acc_low    = 0;
    acc_high   = 0;
    for (int a = 0; a < 256; a++) begin
      hist_count += int'(hist_written[a]);
      if (a < acc_words) begin
        acc_low += int'(acc_written[a]);
      end else begin
        acc_high += int'(acc_written[a]);
      end
    end
    if ((hist_count != 256) || (acc_low != acc_words) || (acc_high != 0)) begin
      $display("ERROR: %s: %0d history words, %0d of %0d accumulator words, %0d beyond",
               what, hist_count, acc_low, acc_words, acc_high);
      errors++;
    end
  endtask

  task automatic command(input int which);
    @(negedge clk);
    case (which)
      0: cmd_start = 1'b1;
      1: cmd_stop  = 1'b1;
      default: cmd_bist = 1'b1;
    endcase
    @(negedge clk);
    cmd_start = 1'b0;
    cmd_stop  = 1'b0;
    cmd_bist  = 1'b0;
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while ((running | clearing | bist_busy) && guard < 5000) begin
      @(negedge clk);
      guard++;
    end
    check("state returns to IDLE", ~(running | clearing | bist_busy));
  endtask

  task automatic wait_run();
    int guard;
    guard = 0;
    while (!running && guard < 5000) begin
      @(negedge clk);
      guard++;
    end
    check("state reaches RUN", running);
    check("first RUN cycle is cycle 0 at DAC phase 4", (cyc == 10'd0) & (dac_phase == 3'd4));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin : watchdog
    #5ms;
    $display("ERROR: watchdog");
    $finish;
  end

  initial begin
    int edges;

    forget_clear();
    #23;
    check("reset counts as clearing", clearing & (mute == 4'hF));
    #200;
    rst_n = 1'b1;

    // Clear after reset includes the integrators
    wait_idle();
    check_clear("clear after reset", INTEGRATOR_BASE + INTEGRATOR_WORDS);
    repeat (4) @(negedge clk);
    edges = run_edges;
    repeat (50) @(negedge clk);
    check("gated clock stops in IDLE", run_edges == edges);

    // Start refused before tables_valid
    command(0);
    repeat (3) @(negedge clk);
    check("start refused without tables_valid", (refusals == 1) & ~clearing & ~running);

    // Trigger start, clear without the integrators, then RUN at a launch edge
    tables_valid = 1'b1;
    window_log2  = 4'd9;
    forget_clear();
    trig = 1'b1;
    repeat (4) @(negedge clk);
    check("trigger starts the clear", clearing & clear);
    wait_run();
    check_clear("clear at start", BANK_WORDS);
    check("window_log2 clamped", run_window_log2 == 3'd7);
    control_mute = 4'b0010;
    repeat (2) @(negedge clk);
    check("mute follows CONTROL in RUN", mute == 4'b0010);
    trig = 1'b0;
    repeat (1278) @(negedge clk);
    check("two sample periods counted", (sample_count == 32'd2) & (cyc == 10'd0));

    // Trigger and start while running are ignored without a flag
    trig = 1'b1;
    command(0);
    repeat (4) @(negedge clk);
    check("start in RUN ignored", running & (refusals == 1));

    // Overload mutes its channel until the next start
    @(negedge clk);
    overload = 4'b1000;
    @(negedge clk);
    overload = 4'b0000;
    repeat (3) @(negedge clk);
    check("overload mutes the channel", mute == 4'b1010);

    // Stop
    command(1);
    repeat (2) @(negedge clk);
    check("stop mutes every channel", ~running & (mute == 4'hF));
    repeat (4) @(negedge clk);
    edges = run_edges;
    repeat (20) @(negedge clk);
    check("gated clock stops after a stop", run_edges == edges);
    check("sample count holds after a stop", sample_count == 32'd2);

    // Restart clears the overload mute; stop during its clear returns to IDLE
    command(0);
    repeat (20) @(negedge clk);
    command(1);
    repeat (2) @(negedge clk);
    check("stop during a start clear", ~clearing & ~running);
    command(0);
    wait_run();
    repeat (2) @(negedge clk);
    check("restart clears the overload mute", (mute == 4'b0010) & (sample_count == 32'd0));

    // BIST from RUN, then a full clear
    repeat (100) @(negedge clk);
    forget_clear();
    command(2);
    repeat (2) @(negedge clk);
    check("BIST stops the run", bist_busy & bist_request & ~running & (mute == 4'hF));
    command(0);
    repeat (2) @(negedge clk);
    check("start in BIST refused", refusals == 2);
    repeat (100) @(negedge clk);
    bist_done = 1'b1;
    @(negedge clk);
    bist_done = 1'b0;
    wait_idle();
    check_clear("clear after BIST", INTEGRATOR_BASE + INTEGRATOR_WORDS);
    check("one BIST end event", bist_ends == 1);

    // Start and BIST in one cycle: BIST wins
    @(negedge clk);
    cmd_start = 1'b1;
    cmd_bist  = 1'b1;
    @(negedge clk);
    cmd_start = 1'b0;
    cmd_bist  = 1'b0;
    @(negedge clk);
    check("BIST wins over start", bist_busy & (refusals == 2));
    bist_done = 1'b1;
    @(negedge clk);
    bist_done = 1'b0;

    // Stop during the clear after BIST has no effect
    repeat (10) @(negedge clk);
    command(1);
    @(negedge clk);
    check("stop ignored in the clear after BIST", clearing);
    wait_idle();

    // Soft reset of the datapath from RUN
    command(0);
    wait_run();
    forget_clear();
    @(negedge clk);
    dp_reset_request = 1'b1;
    repeat (16) @(negedge clk);
    dp_reset_request = 1'b0;
    check("soft reset clears the run", clearing & ~running & (mute == 4'hF));
    wait_idle();
    check_clear("clear after soft reset", INTEGRATOR_BASE + INTEGRATOR_WORDS);

    if (errors == 0) begin
      $display("ctrl_run: reset, start, stop, BIST and soft reset sequences checked");
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
