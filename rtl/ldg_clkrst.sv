// ============================================================================
// ldg_clkrst.sv
// Clock muxes, root gate, resets and DAC divider
// ============================================================================

module ldg_clkrst (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       tdm_bclk,
  input  logic       ring_clk,
  input  logic       trig,
  input  logic       test_mode,
  input  logic       scan_en,

  input  logic       run_clock_request,
  input  logic       dp_reset_request,
  input  logic       tdm_reset_request,

  output logic       clk_aon,
  output logic       clk_run,
  output logic       clk_tdm,
  output logic       clk_ring,

  output logic       rst_aon_n,
  output logic       rst_dp_n,
  output logic       rst_tdm_aon_n,
  output logic       rst_tdm_n,
  output logic       rst_ring_n,

  output logic       run_clock_live,
  output logic       trig_sync,

  output logic       dac_launch,
  output logic       dac_launch_next,
  output logic       dac_clk_next
);

  logic aon_sync_n;
  logic ring_sync_n;
  logic tdm_sync_n;
  logic dp_rst_q;
  logic tdm_rst_q;
  logic cg_enable_q;
  logic [2:0] dac_phase_q;

  // ==========================================================================
  // Test clock muxes
  // ==========================================================================
  assign clk_aon = clk;

  ldg_clkmux u_mux_tdm (
    .a0  (tdm_bclk),
    .a1  (clk),
    .sel (test_mode),
    .y   (clk_tdm)
  );

  ldg_clkmux u_mux_ring (
    .a0  (ring_clk),
    .a1  (clk),
    .sel (test_mode),
    .y   (clk_ring)
  );

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================
  // With test_mode high every domain takes rst_n directly, so a value shifted
  // through a synchronizer during scan never resets a domain.
  ldg_sync u_sync_rst_aon (
    .clk   (clk_aon),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (aon_sync_n)
  );

  assign rst_aon_n = test_mode ? rst_n : aon_sync_n;

  ldg_sync u_sync_rst_ring (
    .clk   (clk_ring),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (ring_sync_n)
  );

  assign rst_ring_n = test_mode ? rst_n : ring_sync_n;

  // ==========================================================================
  // Soft resets
  // ==========================================================================
  always_ff @(posedge clk_aon or negedge rst_aon_n) begin
    if (!rst_aon_n) begin
      dp_rst_q  <= 1'b0;
      tdm_rst_q <= 1'b0;
    end else begin
      dp_rst_q  <= ~dp_reset_request;
      tdm_rst_q <= ~tdm_reset_request;
    end
  end

  assign rst_dp_n        = test_mode ? rst_n : dp_rst_q;
  assign rst_tdm_aon_n   = test_mode ? rst_n : tdm_rst_q;

  ldg_sync u_sync_rst_tdm (
    .clk   (clk_tdm),
    .rst_n (rst_tdm_aon_n),
    .d     (1'b1),
    .q     (tdm_sync_n)
  );

  assign rst_tdm_n = test_mode ? rst_n : tdm_sync_n;

  // ==========================================================================
  // Trigger synchronizer
  // ==========================================================================
  ldg_sync u_sync_trig (
    .clk   (clk_aon),
    .rst_n (rst_aon_n),
    .d     (trig),
    .q     (trig_sync)
  );

  // ==========================================================================
  // Root clock gate
  // ==========================================================================
  // The enable is a register on the always-on branch, so a request made in
  // one cycle opens the gate for the edge after next. run_clock_live tells
  // always-on users that the coming edge reaches the gated branch. The run
  // controller and the ring keep copies of this register, and the keep
  // stops synthesis from merging them back into it.
  (* keep *)
  always_ff @(posedge clk_aon or negedge rst_aon_n) begin
    if (!rst_aon_n) begin
      cg_enable_q <= 1'b0;
    end else begin
      cg_enable_q <= run_clock_request;
    end
  end

  assign run_clock_live = cg_enable_q;

  ldg_icg u_cg_run (
    .clk         (clk_aon),
    .enable      (cg_enable_q),
    .test_enable (scan_en),
    .gclk        (clk_run)
  );

  // ==========================================================================
  // DAC divider
  // ==========================================================================
  // No reset acts here, so the forwarded clocks never stop or give a short
  // pulse. Every other value, an unknown one in simulation too, goes to 0.
  always_ff @(posedge clk_aon) begin
    case (dac_phase_q)
      3'd0:    dac_phase_q <= 3'd1;
      3'd1:    dac_phase_q <= 3'd2;
      3'd2:    dac_phase_q <= 3'd3;
      3'd3:    dac_phase_q <= 3'd4;
      default: dac_phase_q <= 3'd0;
    endcase
  end

  assign dac_launch      = (dac_phase_q == 3'd4);
  assign dac_launch_next = (dac_phase_q == 3'd3);
  assign dac_clk_next    = (dac_phase_q == 3'd2) | (dac_phase_q == 3'd3);

endmodule
