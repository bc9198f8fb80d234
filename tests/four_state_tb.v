// ============================================================================
// four_state_tb.v
// Control outputs known after reset, chip netlist
// ============================================================================
`timescale 1ns/10ps

module four_state_tb;

  localparam real CLK_HALF  = 4.069;
  localparam real TDM_HALF  = 20.345;
  localparam real RING_HALF = 25.0;
  localparam real RESET_NS  = 200.0;
  localparam real SETTLE_NS = 100.0;
  localparam real RUN_NS    = 4000.0;

  reg        clk       = 1'b0;
  reg        tdm_bclk  = 1'b0;
  reg        ring_clk  = 1'b0;
  reg        rst_n     = 1'b0;
  reg        trig      = 1'b0;
  reg        tdm_fs    = 1'b0;
  reg        tdm_sd    = 1'b0;
  reg        ring_sel  = 1'b0;
  reg        ring_din  = 1'b0;
  reg        test_mode = 1'b0;
  reg        scan_en   = 1'b0;
  reg  [3:0] scan_in   = 4'b0000;

  wire [5:0] dac0_d;
  wire [5:0] dac1_d;
  wire [5:0] dac2_d;
  wire [5:0] dac3_d;
  wire       dac_clk_e;
  wire       dac_clk_s;
  wire       ring_dout;
  wire [3:0] scan_out;
  wire       stat_run;
  wire       stat_fault;

  always #(CLK_HALF)  clk      = ~clk;
  always #(TDM_HALF)  tdm_bclk = ~tdm_bclk;
  always #(RING_HALF) ring_clk = ~ring_clk;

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
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .dac0_d     (dac0_d),
    .dac1_d     (dac1_d),
    .dac2_d     (dac2_d),
    .dac3_d     (dac3_d),
    .dac_clk_e  (dac_clk_e),
    .dac_clk_s  (dac_clk_s),
    .ring_dout  (ring_dout),
    .scan_out   (scan_out),
    .stat_run   (stat_run),
    .stat_fault (stat_fault)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  wire [32:0] controls = {stat_run, stat_fault, ring_dout, dac_clk_e, dac_clk_s,
                          dac0_d, dac1_d, dac2_d, dac3_d, scan_out};

  function [8*16-1:0] control_name;
    input integer bit_index;
    begin
      if (bit_index == 32)      control_name = "stat_run";
      else if (bit_index == 31) control_name = "stat_fault";
      else if (bit_index == 30) control_name = "ring_dout";
      else if (bit_index == 29) control_name = "dac_clk_e";
      else if (bit_index == 28) control_name = "dac_clk_s";
      else if (bit_index >= 22) control_name = "dac0_d";
      else if (bit_index >= 16) control_name = "dac1_d";
      else if (bit_index >= 10) control_name = "dac2_d";
      else if (bit_index >= 4)  control_name = "dac3_d";
      else                      control_name = "scan_out";
    end
  endfunction

  integer samples  = 0;
  integer unknowns = 0;
  integer bit_index;
  reg     checking = 1'b0;
  reg     [32:0] reported = 33'd0;

  initial $timeformat(-9, 1, " ns", 10);

  always @(negedge clk) begin
    if (checking) begin
      samples = samples + 1;
      for (bit_index = 0; bit_index < 33; bit_index = bit_index + 1) begin
        if (controls[bit_index] !== 1'b0 && controls[bit_index] !== 1'b1) begin
          if (!reported[bit_index])
            $display("unknown %0s (bit %0d of the control bus) = %b first at %t",
                     control_name(bit_index), bit_index, controls[bit_index], $realtime);
          reported[bit_index] = 1'b1;
          unknowns = unknowns + 1;
        end
      end
    end
  end

  // ==========================================================================
  // Reset, release and run
  // ==========================================================================
  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    #(SETTLE_NS);
    checking = 1'b1;
    #(RUN_NS);
    checking = 1'b0;
    if (samples == 0 || unknowns > 0) begin
      $display("FAIL  four-state reset: %0d unknown control bits in %0d samples from %0.0f ns after release",
               unknowns, samples, SETTLE_NS);
      $fatal(1);
    end
    $display("PASS  four-state reset: 33 control outputs known in %0d samples from %0.0f to %0.0f ns after release",
             samples, SETTLE_NS, SETTLE_NS + RUN_NS);
    $finish;
  end

endmodule
