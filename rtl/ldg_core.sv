// ============================================================================
// ldg_core.sv
// Core logic of the generator
// ============================================================================

module ldg_core
  import ldg_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       trig,
  input  logic       tdm_bclk,
  input  logic       tdm_fs,
  input  logic       tdm_sd,
  input  logic       ring_clk,
  input  logic       ring_sel,
  input  logic       ring_din,
  output logic       ring_dout,
  output logic [5:0] dac0_d,
  output logic [5:0] dac1_d,
  output logic       dac_clk_e,
  output logic [5:0] dac2_d,
  output logic [5:0] dac3_d,
  output logic       dac_clk_s,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  output logic       stat_run,
  output logic       stat_fault
);

  // ==========================================================================
  // Clocks and resets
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
  logic        run_clock_request;
  logic        trig_sync;
  logic        dac_launch;
  logic        dac_launch_next;
  logic        dac_clk_next;
  logic        dp_reset_request;
  logic        tdm_reset_request;

  ldg_clkrst u_clkrst (
    .clk               (clk),
    .rst_n             (rst_n),
    .tdm_bclk          (tdm_bclk),
    .ring_clk          (ring_clk),
    .trig              (trig),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .run_clock_request (run_clock_request),
    .dp_reset_request  (dp_reset_request),
    .tdm_reset_request (tdm_reset_request),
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

  // ==========================================================================
  // Gate state copies
  // ==========================================================================
  // The run controller and the ring each take a copy of the root gate's
  // enable register, loaded from the same request, because both feed memory
  // requests into the arbiters far from the clock and reset block.
  (* keep *)
  logic run_clock_live_ctrl;
  (* keep *)
  logic run_clock_live_ring;

  (* keep *)
  always_ff @(posedge clk_aon or negedge rst_aon_n) begin
    if (!rst_aon_n) begin
      run_clock_live_ctrl <= 1'b0;
    end else begin
      run_clock_live_ctrl <= run_clock_request;
    end
  end

  (* keep *)
  always_ff @(posedge clk_aon or negedge rst_aon_n) begin
    if (!rst_aon_n) begin
      run_clock_live_ring <= 1'b0;
    end else begin
      run_clock_live_ring <= run_clock_request;
    end
  end

  // ==========================================================================
  // Run control
  // ==========================================================================
  logic        running;
  logic        clearing;
  logic        bist_busy;
  logic        dp_clear;
  logic        run_early;
  logic        clear_early;
  logic [9:0]  cyc_early;
  logic [31:0] sample_count;
  logic [2:0]  run_window_log2;
  logic        bist_request;
  logic        bist_end;
  logic        start_refused;
  logic        run_clock_wanted;
  logic [3:0]  mute;
  logic        clear_hist_req;
  logic [3:0]  clear_hist_gnt;
  logic        clear_acc_req;
  logic        clear_acc_gnt;
  logic [7:0]  clear_addr;

  logic        tables_valid;
  logic        adapt_en;
  logic [3:0]  control_mute;
  logic [4:0]  lms_shift;
  logic [3:0]  window_log2;
  logic [3:0]  overload_test;
  logic        host_term_busy;
  logic        lms_term_busy;
  logic        cmd_start;
  logic        cmd_stop;
  logic        cmd_bist;
  logic        fault;
  logic [3:0]  overload;
  logic        bist_done;
  logic [9:0]  bist_fail;

  ldg_run_ctrl u_run_ctrl (
    .clk             (clk_aon),
    .rst_n           (rst_dp_n),
    .rst_aon_n       (rst_aon_n),
    .test_mode       (test_mode),
    .run_clock_live  (run_clock_live_ctrl),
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
    .clear           (dp_clear),
    .run_early       (run_early),
    .clear_early     (clear_early),
    .cyc_early       (cyc_early),
    .sample_count    (sample_count),
    .run_window_log2 (run_window_log2),
    .bist_request    (bist_request),
    .bist_end        (bist_end),
    .start_refused   (start_refused),
    .clock_request   (run_clock_wanted),
    .mute            (mute),
    .clear_hist_req  (clear_hist_req),
    .clear_hist_gnt  (clear_hist_gnt),
    .clear_acc_req   (clear_acc_req),
    .clear_acc_gnt   (clear_acc_gnt),
    .clear_addr      (clear_addr)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================
  logic        ring_pending;
  logic [9:0]  ring_req;
  logic        ring_urgent;
  logic        ring_we;
  logic [7:0]  ring_addr;
  logic [63:0] ring_wdata;
  logic [9:0]  ring_gnt;
  logic        tdm_frame_seen;
  logic [15:0] adapt_latency;
  logic        adapt_latency_valid;
  logic        adapt_late;

  logic [63:0] rdata_tone_sine;
  logic [63:0] rdata_corr_sine;
  logic [63:0] rdata_tone_param;
  logic [63:0] rdata_tone_state;
  logic [31:0] rdata_hist [4];
  logic [31:0] rdata_coef;
  logic [47:0] rdata_corr_acc;

  ldg_ring u_ring (
    .ring_clk            (clk_ring),
    .ring_rst_n          (rst_ring_n),
    .ring_sel            (ring_sel),
    .ring_din            (ring_din),
    .ring_dout           (ring_dout),
    .clk                 (clk_aon),
    .rst_n               (rst_aon_n),
    .test_mode           (test_mode),
    .run_clock_live      (run_clock_live_ring),
    .running             (running),
    .clearing            (clearing),
    .bist_busy           (bist_busy),
    .bist_end            (bist_end),
    .bist_fail           (bist_fail),
    .start_refused       (start_refused),
    .overload            (overload),
    .tdm_frame_seen      (tdm_frame_seen),
    .adapt_latency       (adapt_latency),
    .adapt_latency_valid (adapt_latency_valid),
    .adapt_late          (adapt_late),
    .sample_count        (sample_count),
    .tables_valid        (tables_valid),
    .adapt_en            (adapt_en),
    .control_mute        (control_mute),
    .lms_shift           (lms_shift),
    .window_log2         (window_log2),
    .overload_test       (overload_test),
    .cmd_start           (cmd_start),
    .cmd_stop            (cmd_stop),
    .cmd_bist            (cmd_bist),
    .dp_reset_request    (dp_reset_request),
    .tdm_reset_request   (tdm_reset_request),
    .fault               (fault),
    .mem_pending         (ring_pending),
    .mem_req             (ring_req),
    .mem_urgent          (ring_urgent),
    .lms_term_busy       (lms_term_busy),
    .host_term_busy      (host_term_busy),
    .mem_we              (ring_we),
    .mem_addr            (ring_addr),
    .mem_wdata           (ring_wdata),
    .mem_gnt             (ring_gnt),
    .rdata_tone_sine     (rdata_tone_sine),
    .rdata_corr_sine     (rdata_corr_sine),
    .rdata_tone_param    (rdata_tone_param),
    .rdata_tone_state    (rdata_tone_state),
    .rdata_hist0         (rdata_hist[0]),
    .rdata_hist1         (rdata_hist[1]),
    .rdata_hist2         (rdata_hist[2]),
    .rdata_hist3         (rdata_hist[3]),
    .rdata_coef          (rdata_coef),
    .rdata_corr_acc      (rdata_corr_acc)
  );

  // The root gate opens for the run states and for a pending ring command
  assign run_clock_request = run_clock_wanted | ring_pending;

  // ==========================================================================
  // Memory BIST
  // ==========================================================================
  logic        func_hold;
  logic        bist_en;
  logic        bist_men_256;
  logic        bist_men_64;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic        bist_data;

  logic [63:0] dout_tone_sine;
  logic [63:0] dout_corr_sine;
  logic [63:0] dout_tone_param;
  logic [63:0] dout_tone_state;
  logic [31:0] dout_hist [4];
  logic [31:0] dout_coef;
  logic [47:0] dout_corr_acc;

  ldg_mbist u_mbist (
    .clk             (clk_run),
    .rst_n           (rst_dp_n),
    .test_mode       (test_mode),
    .request         (bist_request),
    .done            (bist_done),
    .func_hold       (func_hold),
    .bist_en         (bist_en),
    .bist_men_256    (bist_men_256),
    .bist_men_64     (bist_men_64),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .dout_tone_sine  (dout_tone_sine),
    .dout_corr_sine  (dout_corr_sine),
    .dout_tone_param (dout_tone_param),
    .dout_tone_state (dout_tone_state),
    .dout_hist0      (dout_hist[0]),
    .dout_hist1      (dout_hist[1]),
    .dout_hist2      (dout_hist[2]),
    .dout_hist3      (dout_hist[3]),
    .dout_coef       (dout_coef),
    .dout_corr_acc   (dout_corr_acc),
    .fail            (bist_fail)
  );

  // ==========================================================================
  // Memory users
  // ==========================================================================
  // Tone engine
  logic        tone_param_req;
  logic [5:0]  tone_param_addr;
  logic        tone_param_gnt;
  logic        tone_state_req;
  logic        tone_state_we;
  logic [5:0]  tone_state_addr;
  logic [63:0] tone_state_wdata;
  logic [63:0] tone_state_wmask;
  logic        tone_state_gnt;
  logic        tone_sine_req;
  logic [7:0]  tone_sine_addr;
  logic        tone_sine_gnt;

  // Correlator
  logic        corr_sine_req;
  logic [7:0]  corr_sine_addr;
  logic        corr_sine_gnt;
  logic        corr_param_req;
  logic [5:0]  corr_param_addr;
  logic        corr_param_gnt;
  logic        corr_state_req;
  logic [5:0]  corr_state_addr;
  logic        corr_state_gnt;
  logic        corr_acc_req;
  logic        corr_acc_we;
  logic [7:0]  corr_acc_addr;
  logic [47:0] corr_acc_wdata;
  logic [47:0] corr_acc_wmask;
  logic        corr_acc_gnt;

  // LMS updater
  logic        lms_param_req;
  logic        lms_param_we;
  logic [5:0]  lms_param_addr;
  logic [63:0] lms_param_wdata;
  logic [63:0] lms_param_wmask;
  logic        lms_param_gnt;
  logic        lms_state_req;
  logic        lms_state_we;
  logic [5:0]  lms_state_addr;
  logic [63:0] lms_state_wdata;
  logic [63:0] lms_state_wmask;
  logic        lms_state_gnt;
  logic        lms_acc_req;
  logic        lms_acc_we;
  logic [7:0]  lms_acc_addr;
  logic [47:0] lms_acc_wdata;
  logic [47:0] lms_acc_wmask;
  logic        lms_acc_gnt;

  // Filter sequencer and lanes
  logic        coef_req;
  logic [7:0]  coef_addr;
  logic        coef_gnt;
  logic [3:0]  hist_req;
  logic [3:0]  hist_we;
  logic [7:0]  hist_addr [4];
  logic [31:0] hist_wdata [4];
  logic [31:0] hist_wmask [4];
  logic [3:0]  hist_gnt;

  // ==========================================================================
  // Arbiters and macros
  // ==========================================================================
  // The ring is the lowest user of every macro. After eight cycles without a
  // grant it also requests through a second input just below the tone engine,
  // so its response deadline holds under any correlator and LMS traffic.
  logic        ring_normal;
  logic        ring_raised;
  logic [63:0] ones;

  assign ring_normal = ~ring_urgent;
  assign ring_raised = ring_urgent;
  assign ones        = '1;

  // ---- Sine tables --------------------------------------------------------
  // A broadcast write goes out only in a cycle that neither table's own user
  // requests, so both tables take it on the same edge.
  logic        sine_free;
  logic [1:0]  tone_sine_grants;
  logic [1:0]  corr_sine_grants;
  logic        tone_sine_en;
  logic        tone_sine_we;
  logic [7:0]  tone_sine_maddr;
  logic [63:0] tone_sine_wdata;
  logic [63:0] tone_sine_wmask;
  logic        corr_sine_en;
  logic        corr_sine_we;
  logic [7:0]  corr_sine_maddr;
  logic [63:0] corr_sine_wdata;
  logic [63:0] corr_sine_wmask;

  assign sine_free = ~tone_sine_req & ~corr_sine_req;

  ldg_mem_arb #(.USERS(2), .AW(8), .DW(64)) u_arb_tone_sine (
    .clk       (clk_run),
    .rst_n     (rst_dp_n),
    .req       ({ring_req[0] & sine_free, tone_sine_req}),
    .we        ({ring_we, 1'b0}),
    .addr      ({ring_addr, tone_sine_addr}),
    .wdata     ({ring_wdata, 64'd0}),
    .wmask     ({ones, ones}),
    .hold      (func_hold),
    .gnt       (tone_sine_grants),
    .mem_en    (tone_sine_en),
    .mem_we    (tone_sine_we),
    .mem_addr  (tone_sine_maddr),
    .mem_wdata (tone_sine_wdata),
    .mem_wmask (tone_sine_wmask)
  );

  assign tone_sine_gnt = tone_sine_grants[0];
  assign ring_gnt[0]   = tone_sine_grants[1];

  ldg_sram_256x64 u_tone_sine (
    .clk       (clk_run),
    .rst_n     (rst_dp_n),
    .test_mode (test_mode),
    .en        (tone_sine_en),
    .we        (tone_sine_we),
    .addr      (tone_sine_maddr),
    .wdata     (tone_sine_wdata),
    .wmask     (tone_sine_wmask),
    .rdata     (rdata_tone_sine),
    .bist_en   (bist_en),
    .bist_men  (bist_men_256),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_dout (dout_tone_sine)
  );

  ldg_mem_arb #(.USERS(2), .AW(8), .DW(64)) u_arb_corr_sine (
    .clk       (clk_run),
    .rst_n     (rst_dp_n),
    .req       ({ring_req[1] & sine_free, corr_sine_req}),
    .we        ({ring_we, 1'b0}),
    .addr      ({ring_addr, corr_sine_addr}),
    .wdata     ({ring_wdata, 64'd0}),
    .wmask     ({ones, ones}),
    .hold      (func_hold),
    .gnt       (corr_sine_grants),
    .mem_en    (corr_sine_en),
    .mem_we    (corr_sine_we),
    .mem_addr  (corr_sine_maddr),
    .mem_wdata (corr_sine_wdata),
    .mem_wmask (corr_sine_wmask)
  );

  assign corr_sine_gnt = corr_sine_grants[0];
  assign ring_gnt[1]   = corr_sine_grants[1];

  ldg_sram_256x64 u_corr_sine (
    .clk       (clk_run),
    .rst_n     (rst_dp_n),
    .test_mode (test_mode),
    .en        (corr_sine_en),
    .we        (corr_sine_we),
    .addr      (corr_sine_maddr),
    .wdata     (corr_sine_wdata),
    .wmask     (corr_sine_wmask),
    .rdata     (rdata_corr_sine),
    .bist_en   (bist_en),
    .bist_men  (bist_men_256),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_dout (dout_corr_sine)
  );

  // ---- Tone parameters ----------------------------------------------------
  // Users: tone engine, raised ring, correlator, LMS, ring
  logic [4:0]  param_grants;
  logic        param_en;
  logic        param_we;
  logic [5:0]  param_maddr;
  logic [63:0] param_wdata;
  logic [63:0] param_wmask;

  ldg_mem_arb #(.USERS(5), .AW(6), .DW(64)) u_arb_tone_param (
    .clk       (clk_run),
    .rst_n     (rst_dp_n),
    .req       ({ring_req[2] & ring_normal, lms_param_req, corr_param_req, ring_req[2] & ring_raised, tone_param_req}),
    .we        ({ring_we, lms_param_we, 1'b0, ring_we, 1'b0}),
    .addr      ({ring_addr[5:0], lms_param_addr, corr_param_addr, ring_addr[5:0], tone_param_addr}),
    .wdata     ({ring_wdata, lms_param_wdata, 64'd0, ring_wdata, 64'd0}),
    .wmask     ({ones, lms_param_wmask, ones, ones, ones}),
    .hold      (func_hold),
    .gnt       (param_grants),
    .mem_en    (param_en),
    .mem_we    (param_we),
    .mem_addr  (param_maddr),
    .mem_wdata (param_wdata),
    .mem_wmask (param_wmask)
  );

  assign tone_param_gnt = param_grants[0];
  assign corr_param_gnt = param_grants[2];
  assign lms_param_gnt  = param_grants[3];
  assign ring_gnt[2]    = param_grants[1] | param_grants[4];

  ldg_sram_64x64 u_tone_param (
    .clk       (clk_run),
    .rst_n     (rst_dp_n),
    .test_mode (test_mode),
    .en        (param_en),
    .we        (param_we),
    .addr      (param_maddr),
    .wdata     (param_wdata),
    .wmask     (param_wmask),
    .rdata     (rdata_tone_param),
    .bist_en   (bist_en),
    .bist_men  (bist_men_64),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[5:0]),
    .bist_data (bist_data),
    .bist_dout (dout_tone_param)
  );

  // ---- Tone state ---------------------------------------------------------
  // Users: tone engine, raised ring, correlator, LMS, ring
  logic [4:0]  state_grants;
  logic        state_en;
  logic        state_we;
  logic [5:0]  state_maddr;
  logic [63:0] state_wdata;
  logic [63:0] state_wmask;

  ldg_mem_arb #(.USERS(5), .AW(6), .DW(64)) u_arb_tone_state (
    .clk       (clk_run),
    .rst_n     (rst_dp_n),
    .req       ({ring_req[3] & ring_normal, lms_state_req, corr_state_req, ring_req[3] & ring_raised, tone_state_req}),
    .we        ({ring_we, lms_state_we, 1'b0, ring_we, tone_state_we}),
    .addr      ({ring_addr[5:0], lms_state_addr, corr_state_addr, ring_addr[5:0], tone_state_addr}),
    .wdata     ({ring_wdata, lms_state_wdata, 64'd0, ring_wdata, tone_state_wdata}),
    .wmask     ({ones, lms_state_wmask, ones, ones, tone_state_wmask}),
    .hold      (func_hold),
    .gnt       (state_grants),
    .mem_en    (state_en),
    .mem_we    (state_we),
    .mem_addr  (state_maddr),
    .mem_wdata (state_wdata),
    .mem_wmask (state_wmask)
  );

  assign tone_state_gnt = state_grants[0];
  assign corr_state_gnt = state_grants[2];
  assign lms_state_gnt  = state_grants[3];
  assign ring_gnt[3]    = state_grants[1] | state_grants[4];

  ldg_sram_64x64 u_tone_state (
    .clk       (clk_run),
    .rst_n     (rst_dp_n),
    .test_mode (test_mode),
    .en        (state_en),
    .we        (state_we),
    .addr      (state_maddr),
    .wdata     (state_wdata),
    .wmask     (state_wmask),
    .rdata     (rdata_tone_state),
    .bist_en   (bist_en),
    .bist_men  (bist_men_64),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[5:0]),
    .bist_data (bist_data),
    .bist_dout (dout_tone_state)
  );

  // ---- Tap histories ------------------------------------------------------
  // Users: own lane, clear sequence, ring
  logic [3:0]  hist_en;
  logic [3:0]  hist_mwe;
  logic [7:0]  hist_maddr [4];
  logic [31:0] hist_mwdata [4];
  logic [31:0] hist_mwmask [4];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_hist
    logic [2:0] grants;

    ldg_mem_arb #(.USERS(3), .AW(8), .DW(32)) u_arb (
      .clk       (clk_run),
      .rst_n     (rst_dp_n),
      .req       ({ring_req[4 + c], clear_hist_req, hist_req[c]}),
      .we        ({ring_we, 1'b1, hist_we[c]}),
      .addr      ({ring_addr, clear_addr, hist_addr[c]}),
      .wdata     ({ring_wdata[31:0], 32'd0, hist_wdata[c]}),
      .wmask     ({ones[31:0], ones[31:0], hist_wmask[c]}),
      .hold      (func_hold),
      .gnt       (grants),
      .mem_en    (hist_en[c]),
      .mem_we    (hist_mwe[c]),
      .mem_addr  (hist_maddr[c]),
      .mem_wdata (hist_mwdata[c]),
      .mem_wmask (hist_mwmask[c])
    );

    assign hist_gnt[c]       = grants[0];
    assign clear_hist_gnt[c] = grants[1];
    assign ring_gnt[4 + c]   = grants[2];
  end

  ldg_sram_256x32 u_hist0 (
    .clk       (clk_run),
    .rst_n     (rst_dp_n),
    .test_mode (test_mode),
    .en        (hist_en[0]),
    .we        (hist_mwe[0]),
    .addr      (hist_maddr[0]),
    .wdata     (hist_mwdata[0]),
    .wmask     (hist_mwmask[0]),
    .rdata     (rdata_hist[0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men_256),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_dout (dout_hist[0])
  );

  ldg_sram_256x32 u_hist1 (
    .clk       (clk_run),
    .rst_n     (rst_dp_n),
    .test_mode (test_mode),
    .en        (hist_en[1]),
    .we        (hist_mwe[1]),
    .addr      (hist_maddr[1]),
    .wdata     (hist_mwdata[1]),
    .wmask     (hist_mwmask[1]),
    .rdata     (rdata_hist[1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men_256),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_dout (dout_hist[1])
  );

  ldg_sram_256x32 u_hist2 (
    .clk       (clk_run),
    .rst_n     (rst_dp_n),
    .test_mode (test_mode),
    .en        (hist_en[2]),
    .we        (hist_mwe[2]),
    .addr      (hist_maddr[2]),
    .wdata     (hist_mwdata[2]),
    .wmask     (hist_mwmask[2]),
    .rdata     (rdata_hist[2]),
    .bist_en   (bist_en),
    .bist_men  (bist_men_256),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_dout (dout_hist[2])
  );

  ldg_sram_256x32 u_hist3 (
    .clk       (clk_run),
    .rst_n     (rst_dp_n),
    .test_mode (test_mode),
    .en        (hist_en[3]),
    .we        (hist_mwe[3]),
    .addr      (hist_maddr[3]),
    .wdata     (hist_mwdata[3]),
    .wmask     (hist_mwmask[3]),
    .rdata     (rdata_hist[3]),
    .bist_en   (bist_en),
    .bist_men  (bist_men_256),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_dout (dout_hist[3])
  );

  // ---- Filter coefficients ------------------------------------------------
  logic [1:0]  coef_grants;
  logic        coef_en;
  logic        coef_we;
  logic [7:0]  coef_maddr;
  logic [31:0] coef_wdata;
  logic [31:0] coef_wmask;

  ldg_mem_arb #(.USERS(2), .AW(8), .DW(32)) u_arb_coef (
    .clk       (clk_run),
    .rst_n     (rst_dp_n),
    .req       ({ring_req[8], coef_req}),
    .we        ({ring_we, 1'b0}),
    .addr      ({ring_addr, coef_addr}),
    .wdata     ({ring_wdata[31:0], 32'd0}),
    .wmask     ({ones[31:0], ones[31:0]}),
    .hold      (func_hold),
    .gnt       (coef_grants),
    .mem_en    (coef_en),
    .mem_we    (coef_we),
    .mem_addr  (coef_maddr),
    .mem_wdata (coef_wdata),
    .mem_wmask (coef_wmask)
  );

  assign coef_gnt    = coef_grants[0];
  assign ring_gnt[8] = coef_grants[1];

  ldg_sram_256x32 u_coef (
    .clk       (clk_run),
    .rst_n     (rst_dp_n),
    .test_mode (test_mode),
    .en        (coef_en),
    .we        (coef_we),
    .addr      (coef_maddr),
    .wdata     (coef_wdata),
    .wmask     (coef_wmask),
    .rdata     (rdata_coef),
    .bist_en   (bist_en),
    .bist_men  (bist_men_256),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_dout (dout_coef)
  );

  // ---- Correlator accumulators --------------------------------------------
  // Users: correlator, raised ring, LMS, clear sequence, ring. The correlator
  // keeps the top place because its read-modify-write schedule takes no stall.
  logic [4:0]  acc_grants;
  logic        acc_en;
  logic        acc_we;
  logic [7:0]  acc_maddr;
  logic [47:0] acc_wdata;
  logic [47:0] acc_wmask;

  ldg_mem_arb #(.USERS(5), .AW(8), .DW(48)) u_arb_corr_acc (
    .clk       (clk_run),
    .rst_n     (rst_dp_n),
    .req       ({ring_req[9] & ring_normal, clear_acc_req, lms_acc_req, ring_req[9] & ring_raised, corr_acc_req}),
    .we        ({ring_we, 1'b1, lms_acc_we, ring_we, corr_acc_we}),
    .addr      ({ring_addr, clear_addr, lms_acc_addr, ring_addr, corr_acc_addr}),
    .wdata     ({ring_wdata[47:0], 48'd0, lms_acc_wdata, ring_wdata[47:0], corr_acc_wdata}),
    .wmask     ({ones[47:0], ones[47:0], lms_acc_wmask, ones[47:0], corr_acc_wmask}),
    .hold      (func_hold),
    .gnt       (acc_grants),
    .mem_en    (acc_en),
    .mem_we    (acc_we),
    .mem_addr  (acc_maddr),
    .mem_wdata (acc_wdata),
    .mem_wmask (acc_wmask)
  );

  assign corr_acc_gnt  = acc_grants[0];
  assign lms_acc_gnt   = acc_grants[2];
  assign clear_acc_gnt = acc_grants[3];
  assign ring_gnt[9]   = acc_grants[1] | acc_grants[4];

  ldg_sram_256x48 u_corr_acc (
    .clk       (clk_run),
    .rst_n     (rst_dp_n),
    .test_mode (test_mode),
    .en        (acc_en),
    .we        (acc_we),
    .addr      (acc_maddr),
    .wdata     (acc_wdata),
    .wmask     (acc_wmask),
    .rdata     (rdata_corr_acc),
    .bist_en   (bist_en),
    .bist_men  (bist_men_256),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_dout (dout_corr_acc)
  );

  // ==========================================================================
  // Tone engine
  // ==========================================================================
  logic        tone_valid;
  logic [95:0] tone_sample;

  ldg_tone u_tone (
    .clk         (clk_run),
    .rst_n       (rst_dp_n),
    .test_mode   (test_mode),
    .run_early   (run_early),
    .clear_early (clear_early),
    .cyc_early   (cyc_early),
    .param_req   (tone_param_req),
    .param_addr  (tone_param_addr),
    .param_gnt   (tone_param_gnt),
    .param_rdata (rdata_tone_param),
    .state_req   (tone_state_req),
    .state_we    (tone_state_we),
    .state_addr  (tone_state_addr),
    .state_wdata (tone_state_wdata),
    .state_wmask (tone_state_wmask),
    .state_gnt   (tone_state_gnt),
    .state_rdata (rdata_tone_state),
    .sine_req    (tone_sine_req),
    .sine_addr   (tone_sine_addr),
    .sine_gnt    (tone_sine_gnt),
    .sine_rdata  (rdata_tone_sine),
    .tone_valid  (tone_valid),
    .tone_sample (tone_sample)
  );

  // ==========================================================================
  // Interpolation filters
  // ==========================================================================
  logic [3:0]  hb_valid;
  logic [23:0] hb_sample [4];
  logic        ctl_hist_req;
  logic        ctl_hist_we;
  logic [7:0]  ctl_hist_addr;
  logic [1:0]  ctl_hist_source;
  logic        mac_valid;
  logic        mac_first;
  logic        mac_second;
  logic        capture_odd;
  logic        capture_first;
  logic        capture_third;
  logic        final_low;
  logic        final_high;
  logic        out_load;
  logic [1:0]  out_select;

  ldg_hb_seq u_hb_seq (
    .clk           (clk_run),
    .rst_n         (rst_dp_n),
    .test_mode     (test_mode),
    .run_early     (run_early),
    .clear_early   (clear_early),
    .tone_valid    (tone_valid),
    .coef_req      (coef_req),
    .coef_addr     (coef_addr),
    .coef_gnt      (coef_gnt),
    .hist_req      (ctl_hist_req),
    .hist_we       (ctl_hist_we),
    .hist_addr     (ctl_hist_addr),
    .hist_source   (ctl_hist_source),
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

  for (genvar c = 0; c < CHANNELS; c++) begin : g_lane
    ldg_hb_lane u_lane (
      .clk             (clk_run),
      .rst_n           (rst_dp_n),
      .test_mode       (test_mode),
      .run_early       (run_early),
      .clear_early     (clear_early),
      .tone_valid      (tone_valid),
      .tone_sample     (tone_sample[24*c +: 24]),
      .ctl_hist_req    (ctl_hist_req),
      .ctl_hist_we     (ctl_hist_we),
      .ctl_hist_addr   (ctl_hist_addr),
      .ctl_hist_source (ctl_hist_source),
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
      .coef_rdata      (rdata_coef),
      .hist_req        (hist_req[c]),
      .hist_we         (hist_we[c]),
      .hist_addr       (hist_addr[c]),
      .hist_wdata      (hist_wdata[c]),
      .hist_wmask      (hist_wmask[c]),
      .hist_gnt        (hist_gnt[c]),
      .hist_rdata      (rdata_hist[c]),
      .hb_valid        (hb_valid[c]),
      .hb_sample       (hb_sample[c])
    );
  end

  // ==========================================================================
  // CIC interpolators and noise shaper
  // ==========================================================================
  logic [25:0]      cic_sample [4];
  logic [5:0]       code [4];
  logic [3:0][25:0] shaper_in;
  logic [3:0][5:0]  shaper_code;
  logic [3:0]       shaper_overload;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    ldg_cic u_cic (
      .clk         (clk_run),
      .rst_n       (rst_dp_n),
      .test_mode   (test_mode),
      .run_early   (run_early),
      .clear_early (clear_early),
      .cyc_early   (cyc_early),
      .hb_valid    (hb_valid[c]),
      .hb_sample   (hb_sample[c]),
      .out_sample  (cic_sample[c])
    );

    assign shaper_in[c] = cic_sample[c];
    assign code[c] = shaper_code[c];
  end

  ldg_shaper u_shaper (
    .clk           (clk_run),
    .rst_n         (rst_dp_n),
    .test_mode     (test_mode),
    .run_early     (run_early),
    .clear_early   (clear_early),
    .cyc_early     (cyc_early),
    .in_sample     (shaper_in),
    .overload_test (overload_test),
    .code          (shaper_code),
    .overload      (shaper_overload)
  );

  assign overload = shaper_overload;

  // ==========================================================================
  // DAC outputs
  // ==========================================================================
  ldg_dac_out u_dac_e (
    .clk          (clk_aon),
    .dac_launch   (dac_launch),
    .dac_clk_next (dac_clk_next),
    .mute         (mute[1:0]),
    .code_a       (code[0]),
    .code_b       (code[1]),
    .d_a          (dac0_d),
    .d_b          (dac1_d),
    .dac_clk      (dac_clk_e)
  );

  ldg_dac_out u_dac_s (
    .clk          (clk_aon),
    .dac_launch   (dac_launch),
    .dac_clk_next (dac_clk_next),
    .mute         (mute[3:2]),
    .code_a       (code[2]),
    .code_b       (code[3]),
    .d_a          (dac2_d),
    .d_b          (dac3_d),
    .dac_clk      (dac_clk_s)
  );

  // ==========================================================================
  // Adaptation
  // ==========================================================================
  logic        slot_valid;
  logic [1:0]  slot_chan;
  logic [23:0] slot_data;
  logic        end_valid;
  logic [1:0]  end_chan;
  logic        end_bank;
  logic [15:0] end_age;

  ldg_tdm_rx u_tdm_rx (
    .clk_tdm    (clk_tdm),
    .rst_tdm_n  (rst_tdm_n),
    .tdm_fs     (tdm_fs),
    .tdm_sd     (tdm_sd),
    .clk        (clk_aon),
    .rst_n      (rst_tdm_aon_n),
    .test_mode  (test_mode),
    .run_early  (run_early),
    .slot_valid (slot_valid),
    .slot_chan  (slot_chan),
    .slot_data  (slot_data),
    .frame_seen (tdm_frame_seen)
  );

  ldg_corr u_corr (
    .clk         (clk_run),
    .rst_n       (rst_dp_n),
    .test_mode   (test_mode),
    .run_early   (run_early),
    .clear_early (clear_early),
    .cyc_early   (cyc_early),
    .slot_valid  (slot_valid),
    .slot_chan   (slot_chan),
    .slot_data   (slot_data),
    .window_log2 (run_window_log2),
    .sine_req    (corr_sine_req),
    .sine_addr   (corr_sine_addr),
    .sine_gnt    (corr_sine_gnt),
    .sine_rdata  (rdata_corr_sine),
    .param_req   (corr_param_req),
    .param_addr  (corr_param_addr),
    .param_gnt   (corr_param_gnt),
    .param_rdata (rdata_tone_param),
    .state_req   (corr_state_req),
    .state_addr  (corr_state_addr),
    .state_gnt   (corr_state_gnt),
    .state_rdata (rdata_tone_state),
    .acc_req     (corr_acc_req),
    .acc_we      (corr_acc_we),
    .acc_addr    (corr_acc_addr),
    .acc_wdata   (corr_acc_wdata),
    .acc_wmask   (corr_acc_wmask),
    .acc_gnt     (corr_acc_gnt),
    .acc_rdata   (rdata_corr_acc),
    .end_valid   (end_valid),
    .end_chan    (end_chan),
    .end_bank    (end_bank),
    .end_age     (end_age)
  );

  ldg_lms u_lms (
    .clk            (clk_run),
    .rst_n          (rst_dp_n),
    .test_mode      (test_mode),
    .run_early      (run_early),
    .adapt_en       (adapt_en),
    .lms_shift      (lms_shift),
    .end_valid      (end_valid),
    .end_chan       (end_chan),
    .end_bank       (end_bank),
    .end_age        (end_age),
    .acc_req        (lms_acc_req),
    .acc_we         (lms_acc_we),
    .acc_addr       (lms_acc_addr),
    .acc_wdata      (lms_acc_wdata),
    .acc_wmask      (lms_acc_wmask),
    .acc_gnt        (lms_acc_gnt),
    .acc_rdata      (rdata_corr_acc),
    .param_req      (lms_param_req),
    .param_we       (lms_param_we),
    .param_addr     (lms_param_addr),
    .param_wdata    (lms_param_wdata),
    .param_wmask    (lms_param_wmask),
    .param_gnt      (lms_param_gnt),
    .state_req      (lms_state_req),
    .state_we       (lms_state_we),
    .state_addr     (lms_state_addr),
    .state_wdata    (lms_state_wdata),
    .state_wmask    (lms_state_wmask),
    .state_gnt      (lms_state_gnt),
    .adapt_latency  (adapt_latency),
    .latency_valid  (adapt_latency_valid),
    .adapt_late     (adapt_late),
    .host_term_busy (host_term_busy),
    .lms_term_busy  (lms_term_busy)
  );

  // ==========================================================================
  // Status pins and scan
  // ==========================================================================
  logic stat_run_q;
  logic stat_fault_q;

  always_ff @(posedge clk_aon or negedge rst_aon_n) begin
    if (!rst_aon_n) begin
      stat_run_q   <= 1'b0;
      stat_fault_q <= 1'b0;
    end else begin
      stat_run_q   <= running;
      stat_fault_q <= fault;
    end
  end

  assign stat_run   = stat_run_q;
  assign stat_fault = stat_fault_q;

  // The scan chains are stitched after synthesis and rewire these outputs
  assign scan_out = 4'b0000;

endmodule
