// ============================================================================
// ldg_chip.sv
// Chip top with pad ring
// ============================================================================

module ldg_chip (
  // West
  input  wire        clk,
  input  wire        rst_n,
  input  wire        trig,
  input  wire        tdm_bclk,
  input  wire        tdm_fs,
  input  wire        tdm_sd,
  input  wire        ring_clk,
  input  wire        ring_sel,
  input  wire        ring_din,
  output wire        ring_dout,

  // East
  output wire  [5:0] dac0_d,
  output wire  [5:0] dac1_d,
  output wire        dac_clk_e,

  // South
  output wire  [5:0] dac2_d,
  output wire  [5:0] dac3_d,
  output wire        dac_clk_s,

  // North
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire  [3:0] scan_in,
  output wire  [3:0] scan_out,
  output wire        stat_run,
  output wire        stat_fault
);

  logic       clk_core;
  logic       rst_n_core;
  logic       trig_core;
  logic       tdm_bclk_core;
  logic       tdm_fs_core;
  logic       tdm_sd_core;
  logic       ring_clk_core;
  logic       ring_sel_core;
  logic       ring_din_core;
  logic       ring_dout_core;
  logic [5:0] dac0_d_core;
  logic [5:0] dac1_d_core;
  logic       dac_clk_e_core;
  logic [5:0] dac2_d_core;
  logic [5:0] dac3_d_core;
  logic       dac_clk_s_core;
  logic       test_mode_core;
  logic       scan_en_core;
  logic [3:0] scan_in_core;
  logic [3:0] scan_out_core;
  logic       stat_run_core;
  logic       stat_fault_core;

  // ==========================================================================
  // Core
  // ==========================================================================
  ldg_core u_core (
    .clk        (clk_core),
    .rst_n      (rst_n_core),
    .trig       (trig_core),
    .tdm_bclk   (tdm_bclk_core),
    .tdm_fs     (tdm_fs_core),
    .tdm_sd     (tdm_sd_core),
    .ring_clk   (ring_clk_core),
    .ring_sel   (ring_sel_core),
    .ring_din   (ring_din_core),
    .ring_dout  (ring_dout_core),
    .dac0_d     (dac0_d_core),
    .dac1_d     (dac1_d_core),
    .dac_clk_e  (dac_clk_e_core),
    .dac2_d     (dac2_d_core),
    .dac3_d     (dac3_d_core),
    .dac_clk_s  (dac_clk_s_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .scan_in    (scan_in_core),
    .scan_out   (scan_out_core),
    .stat_run   (stat_run_core),
    .stat_fault (stat_fault_core)
  );

  // ==========================================================================
  // West signal pads
  // ==========================================================================
  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  sg13g2_IOPadIn u_pad_trig (
    .pad (trig),
    .p2c (trig_core)
  );

  sg13g2_IOPadIn u_pad_tdm_bclk (
    .pad (tdm_bclk),
    .p2c (tdm_bclk_core)
  );

  sg13g2_IOPadIn u_pad_tdm_fs (
    .pad (tdm_fs),
    .p2c (tdm_fs_core)
  );

  sg13g2_IOPadIn u_pad_tdm_sd (
    .pad (tdm_sd),
    .p2c (tdm_sd_core)
  );

  sg13g2_IOPadIn u_pad_ring_clk (
    .pad (ring_clk),
    .p2c (ring_clk_core)
  );

  sg13g2_IOPadIn u_pad_ring_sel (
    .pad (ring_sel),
    .p2c (ring_sel_core)
  );

  sg13g2_IOPadIn u_pad_ring_din (
    .pad (ring_din),
    .p2c (ring_din_core)
  );

  sg13g2_IOPadOut30mA u_pad_ring_dout (
    .pad (ring_dout),
    .c2p (ring_dout_core)
  );


  // ==========================================================================
  // East signal pads
  // ==========================================================================
  sg13g2_IOPadOut30mA u_pad_dac0_d_0 (
    .pad (dac0_d[0]),
    .c2p (dac0_d_core[0])
  );

  sg13g2_IOPadOut30mA u_pad_dac0_d_1 (
    .pad (dac0_d[1]),
    .c2p (dac0_d_core[1])
  );

  sg13g2_IOPadOut30mA u_pad_dac0_d_2 (
    .pad (dac0_d[2]),
    .c2p (dac0_d_core[2])
  );

  sg13g2_IOPadOut30mA u_pad_dac0_d_3 (
    .pad (dac0_d[3]),
    .c2p (dac0_d_core[3])
  );

  sg13g2_IOPadOut30mA u_pad_dac0_d_4 (
    .pad (dac0_d[4]),
    .c2p (dac0_d_core[4])
  );

  sg13g2_IOPadOut30mA u_pad_dac0_d_5 (
    .pad (dac0_d[5]),
    .c2p (dac0_d_core[5])
  );

  sg13g2_IOPadOut30mA u_pad_dac1_d_0 (
    .pad (dac1_d[0]),
    .c2p (dac1_d_core[0])
  );

  sg13g2_IOPadOut30mA u_pad_dac1_d_1 (
    .pad (dac1_d[1]),
    .c2p (dac1_d_core[1])
  );

  sg13g2_IOPadOut30mA u_pad_dac1_d_2 (
    .pad (dac1_d[2]),
    .c2p (dac1_d_core[2])
  );

  sg13g2_IOPadOut30mA u_pad_dac1_d_3 (
    .pad (dac1_d[3]),
    .c2p (dac1_d_core[3])
  );

  sg13g2_IOPadOut30mA u_pad_dac1_d_4 (
    .pad (dac1_d[4]),
    .c2p (dac1_d_core[4])
  );

  sg13g2_IOPadOut30mA u_pad_dac1_d_5 (
    .pad (dac1_d[5]),
    .c2p (dac1_d_core[5])
  );

  sg13g2_IOPadOut30mA u_pad_dac_clk_e (
    .pad (dac_clk_e),
    .c2p (dac_clk_e_core)
  );


  // ==========================================================================
  // South signal pads
  // ==========================================================================
  sg13g2_IOPadOut30mA u_pad_dac2_d_0 (
    .pad (dac2_d[0]),
    .c2p (dac2_d_core[0])
  );

  sg13g2_IOPadOut30mA u_pad_dac2_d_1 (
    .pad (dac2_d[1]),
    .c2p (dac2_d_core[1])
  );

  sg13g2_IOPadOut30mA u_pad_dac2_d_2 (
    .pad (dac2_d[2]),
    .c2p (dac2_d_core[2])
  );

  sg13g2_IOPadOut30mA u_pad_dac2_d_3 (
    .pad (dac2_d[3]),
    .c2p (dac2_d_core[3])
  );

  sg13g2_IOPadOut30mA u_pad_dac2_d_4 (
    .pad (dac2_d[4]),
    .c2p (dac2_d_core[4])
  );

  sg13g2_IOPadOut30mA u_pad_dac2_d_5 (
    .pad (dac2_d[5]),
    .c2p (dac2_d_core[5])
  );

  sg13g2_IOPadOut30mA u_pad_dac3_d_0 (
    .pad (dac3_d[0]),
    .c2p (dac3_d_core[0])
  );

  sg13g2_IOPadOut30mA u_pad_dac3_d_1 (
    .pad (dac3_d[1]),
    .c2p (dac3_d_core[1])
  );

  sg13g2_IOPadOut30mA u_pad_dac3_d_2 (
    .pad (dac3_d[2]),
    .c2p (dac3_d_core[2])
  );

  sg13g2_IOPadOut30mA u_pad_dac3_d_3 (
    .pad (dac3_d[3]),
    .c2p (dac3_d_core[3])
  );

  sg13g2_IOPadOut30mA u_pad_dac3_d_4 (
    .pad (dac3_d[4]),
    .c2p (dac3_d_core[4])
  );

  sg13g2_IOPadOut30mA u_pad_dac3_d_5 (
    .pad (dac3_d[5]),
    .c2p (dac3_d_core[5])
  );

  sg13g2_IOPadOut30mA u_pad_dac_clk_s (
    .pad (dac_clk_s),
    .c2p (dac_clk_s_core)
  );


  // ==========================================================================
  // North signal pads
  // ==========================================================================
  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad (scan_in[0]),
    .p2c (scan_in_core[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad (scan_in[1]),
    .p2c (scan_in_core[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad (scan_in[2]),
    .p2c (scan_in_core[2])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad (scan_in[3]),
    .p2c (scan_in_core[3])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_0 (
    .pad (scan_out[0]),
    .c2p (scan_out_core[0])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_1 (
    .pad (scan_out[1]),
    .c2p (scan_out_core[1])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_2 (
    .pad (scan_out[2]),
    .c2p (scan_out_core[2])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_3 (
    .pad (scan_out[3]),
    .c2p (scan_out_core[3])
  );

  sg13g2_IOPadOut4mA u_pad_stat_run (
    .pad (stat_run),
    .c2p (stat_run_core)
  );

  sg13g2_IOPadOut4mA u_pad_stat_fault (
    .pad (stat_fault),
    .c2p (stat_fault_core)
  );

  // ==========================================================================
  // Supply pads
  // ==========================================================================
  // East
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_e1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_e1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e ();

  // South
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_s ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s ();

  // West
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w1 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w2 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w2 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w3 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_w ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_w ();

  // North
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n1 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n2 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_n ();

endmodule
