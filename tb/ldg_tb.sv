// ============================================================================
// ldg_tb.sv
// Self-checking chip testbench for ldg_chip
// ============================================================================

module ldg_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Specification constants
  // ==========================================================================
  localparam real        CLK_NS            = 8.138;
  localparam real        BCLK_NS           = 40.69;
  localparam real        RING_NS           = 50.0;
  localparam real        RESET_MIN_NS      = 200.0;
  localparam int         PERIOD_CYCLES     = 640;
  localparam int         CODE_CYCLES       = 5;
  localparam int         CLEAR_CYCLES      = 256;
  localparam int         ADAPT_BOUND       = 640;
  localparam int         CHANNELS          = 4;
  localparam int         TONES_PER_CHANNEL = 9;
  localparam logic [5:0] MUTE_CODE         = 6'd32;

  // ring commands
  localparam logic [3:0] CMD_NOP       = 4'd0;
  localparam logic [3:0] CMD_REG_WRITE = 4'd1;
  localparam logic [3:0] CMD_REG_READ  = 4'd2;
  localparam logic [3:0] CMD_MEM_WRITE = 4'd3;
  localparam logic [3:0] CMD_MEM_READ  = 4'd4;

  // registers
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_CONTROL       = 8'h01;
  localparam logic [7:0] REG_COMMAND       = 8'h02;
  localparam logic [7:0] REG_STATUS        = 8'h03;
  localparam logic [7:0] REG_BIST_RESULT   = 8'h04;
  localparam logic [7:0] REG_ADAPT_LATENCY = 8'h05;
  localparam logic [7:0] REG_SAMPLE_COUNT  = 8'h06;
  localparam logic [7:0] REG_SCRATCH       = 8'h07;

  // memory targets
  localparam logic [3:0] MEM_SINE      = 4'd0;
  localparam logic [3:0] MEM_CORR_SINE = 4'd1;
  localparam logic [3:0] MEM_PARAM     = 4'd2;
  localparam logic [3:0] MEM_STATE     = 4'd3;
  localparam logic [3:0] MEM_COEF      = 4'd8;
  localparam logic [3:0] MEM_ACC       = 4'd9;

  // COMMAND bits
  localparam logic [63:0] DO_START        = 64'h01;
  localparam logic [63:0] DO_STOP         = 64'h02;
  localparam logic [63:0] DO_BIST         = 64'h04;
  localparam logic [63:0] DO_CLEAR_STATUS = 64'h08;
  localparam logic [63:0] DO_DP_RESET     = 64'h10;
  localparam logic [63:0] DO_TDM_RESET    = 64'h20;

  // STATUS bits
  localparam int ST_BIST_DONE     = 3;
  localparam int ST_FAULT         = 4;
  localparam int ST_RING_OVERRUN  = 10;
  localparam int ST_ADAPT_LATE    = 11;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic       clk;
  logic       rst_n;
  logic       trig;
  logic       tdm_bclk;
  logic       tdm_fs;
  logic       tdm_sd;
  logic       ring_clk;
  logic       ring_sel;
  logic       ring_din;
  wire        ring_dout;
  wire  [5:0] dac0_d;
  wire  [5:0] dac1_d;
  wire        dac_clk_e;
  wire  [5:0] dac2_d;
  wire  [5:0] dac3_d;
  wire        dac_clk_s;
  logic       test_mode;
  logic       scan_en;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;
  wire        stat_run;
  wire        stat_fault;

  ldg_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .trig       (trig),
    .tdm_bclk   (tdm_bclk),
    .tdm_fs     (tdm_fs),
    .tdm_sd     (tdm_sd),
    .ring_clk   (ring_clk),
    .ring_sel   (ring_sel),
    .ring_din   (ring_din),
    .ring_dout  (ring_dout),
    .dac0_d     (dac0_d),
    .dac1_d     (dac1_d),
    .dac_clk_e  (dac_clk_e),
    .dac2_d     (dac2_d),
    .dac3_d     (dac3_d),
    .dac_clk_s  (dac_clk_s),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .stat_run   (stat_run),
    .stat_fault (stat_fault)
  );

  // ==========================================================================
  // Run bookkeeping
  // ==========================================================================
  string   test_name;
  int      errors = 0;
  real     clk_ns;
  real     bclk_ns;
  real     ring_ns;
  real     clk_phase_ns;
  real     bclk_phase_ns;
  real     ring_phase_ns;
  bit      clocks_ready = 1'b0;
  realtime watchdog_ns  = 0.0;

  function automatic void fail(input string message);
    errors++;
    if (errors == 1)
      $display("BENCH FAIL");
    $error("%0.3f ns %s: %s", $realtime, test_name, message);
  endfunction

  task automatic finish_run();
    $display("%s: %0d errors at %0.1f us", test_name, errors, $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic void note(input string message);
    $display("%10.3f us  %s", $realtime / 1000.0, message);
  endfunction

  `include "ldg_tb_ring.svh"
  `include "ldg_tb_dac.svh"
  `include "ldg_tb_adc.svh"
  `include "ldg_tb_runs.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Edges are placed at absolute times, so rounding to the time precision
  // never accumulates and a clock set 50 ppm off stays exactly that far off.
  initial begin : clk_source
    longint unsigned edge_count;
    clk = 1'b0;
    wait (clocks_ready);
    #(clk_phase_ns);
    edge_count = 0;
    forever begin
      clk = ~clk;
      edge_count++;
      #(clk_phase_ns + edge_count * clk_ns / 2.0 - $realtime);
    end
  end

  initial begin : bclk_source
    longint unsigned edge_count;
    tdm_bclk = 1'b0;
    wait (clocks_ready);
    #(bclk_phase_ns);
    edge_count = 0;
    forever begin
      tdm_bclk = ~tdm_bclk;
      edge_count++;
      #(bclk_phase_ns + edge_count * bclk_ns / 2.0 - $realtime);
    end
  end

  initial begin : ring_source
    longint unsigned edge_count;
    ring_clk = 1'b0;
    wait (clocks_ready);
    #(ring_phase_ns);
    edge_count = 0;
    forever begin
      ring_clk = ~ring_clk;
      edge_count++;
      #(ring_phase_ns + edge_count * ring_ns / 2.0 - $realtime);
    end
  end

  // ==========================================================================
  // Start and dispatch
  // ==========================================================================
  initial begin : main
    int  seed;
    real period;
    real bclk_ppm;

    rst_n     = 1'b0;
    trig      = 1'b0;
    ring_sel  = 1'b0;
    ring_din  = 1'b0;
    tdm_fs    = 1'b0;
    tdm_sd    = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = 4'd0;
    errors    = 0;
    adc_reset_filter();
    adc_plain();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    clk_ns = CLK_NS;
    if ($value$plusargs("period_ns=%f", period))
      clk_ns = period;
    bclk_ppm = 0.0;
    if (test_name == "adapt_ppm")
      bclk_ppm = 50.0;
    bclk_ns = BCLK_NS * (1.0 + bclk_ppm * 1.0e-6);
    ring_ns = RING_NS;

    clk_phase_ns  = 1.0 + ($urandom % 8000) / 1000.0;
    bclk_phase_ns = 1.0 + ($urandom % 40000) / 1000.0;
    ring_phase_ns = 1.0 + ($urandom % 50000) / 1000.0;
    $display("%s: clk %0.3f ns at %0.3f, tdm_bclk %0.6f ns at %0.3f, ring_clk %0.1f ns at %0.3f",
             test_name, clk_ns, clk_phase_ns, bclk_ns, bclk_phase_ns, ring_ns, ring_phase_ns);
    clocks_ready = 1'b1;

    case (test_name)
      "workload":    run_workload();
      "idle":        run_idle();
      "memrw":       run_memrw();
      "collide":     run_collide();
      "reset_mid":   run_reset_mid();
      "reset_min":   run_reset_min();
      "bist":        run_bist();
      "overload":    run_overload();
      "adapt_delay": run_adapt(1'b0);
      "adapt_ppm":   run_adapt(1'b1);
      "restart":     run_restart();
      "capture":     run_capture();
      "mbist":       run_mbist();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    while ($realtime < watchdog_ns)
      #(watchdog_ns - $realtime);
    fail($sformatf("watchdog at %0.1f us", watchdog_ns / 1000.0));
    finish_run();
  end

endmodule
