// ============================================================================
// ldg_tdm_rx.sv
// Four-slot TDM receiver with per-slot hand-off
// ============================================================================

module ldg_tdm_rx (
  input  logic        clk_tdm,
  input  logic        rst_tdm_n,
  input  logic        tdm_fs,
  input  logic        tdm_sd,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        run_early,

  output logic        slot_valid,
  output logic [1:0]  slot_chan,
  output logic [23:0] slot_data,
  output logic        frame_seen
);

  // ==========================================================================
  // Local reset release
  // ==========================================================================
  logic rst_local_n;

  ldg_reset_stage u_reset_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_local_n (rst_local_n)
  );

  // ==========================================================================
  // Run enables
  // ==========================================================================
  // The run controller's flops cross the die, so they are registered again
  // here, next to the logic that uses them.
  (* keep *)
  logic       run;

  (* keep *)
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      run <= 1'b0;
    end else begin
      run <= run_early;
    end
  end

  // --------------------------------------------------------------------------
  // Bit clock side: frame position and shift register
  // --------------------------------------------------------------------------
  logic        locked;
  logic [6:0]  bit_count;
  logic [22:0] shift;
  logic [6:0]  position;
  logic        slot_complete;

  assign position      = tdm_fs ? 7'd0 : bit_count;
  assign slot_complete = (locked | tdm_fs) & (position[4:0] == 5'd23);

  always_ff @(posedge clk_tdm or negedge rst_tdm_n) begin
    if (!rst_tdm_n) begin
      locked    <= 1'b0;
      bit_count <= '0;
      shift     <= '0;
    end else begin
      locked    <= locked | tdm_fs;
      bit_count <= position + 7'd1;
      shift     <= {shift[21:0], tdm_sd};
    end
  end

  // holding register, stable for 32 bit clocks after each toggle
  logic        hold_valid;
  logic [1:0]  hold_chan;
  logic [23:0] hold_data;
  logic        hold_toggle;

  always_ff @(posedge clk_tdm or negedge rst_tdm_n) begin
    if (!rst_tdm_n) begin
      hold_valid  <= 1'b0;
      hold_chan   <= '0;
      hold_data   <= '0;
      hold_toggle <= 1'b0;
    end else if (slot_complete) begin
      hold_valid  <= 1'b1;
      hold_chan   <= position[6:5];
      hold_data   <= {shift, tdm_sd};
      hold_toggle <= ~hold_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Clock side: toggle synchronizer and qualified copy
  // --------------------------------------------------------------------------
  logic toggle_sync;
  logic toggle_seen;
  logic arrived;

  ldg_sync u_sync (
    .clk   (clk),
    .rst_n (rst_local_n),
    .d     (hold_toggle),
    .q     (toggle_sync)
  );

  // A reset of either side alone can flip the synchronized toggle. The copied
  // hold_valid is then 0 after a bit-clock reset, and run is low for the whole
  // clear sequence after a clk reset, so the stale edge is discarded.
  assign arrived = toggle_sync ^ toggle_seen;

  logic       frame_ok;
  logic [1:0] expected;
  logic       accept;

  assign accept = run & hold_valid & ((hold_chan == 2'd0) | (frame_ok & (hold_chan == expected)));

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      toggle_seen <= 1'b0;
      frame_ok    <= 1'b0;
      expected    <= '0;
      slot_valid  <= 1'b0;
      slot_chan   <= '0;
      slot_data   <= '0;
      frame_seen  <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      slot_valid  <= arrived & accept;
      if (!run) begin
        frame_ok <= 1'b0;
      end else if (arrived) begin
        frame_ok <= accept;
        expected <= hold_chan + 2'd1;
      end
      if (arrived & accept) begin
        slot_chan <= hold_chan;
        slot_data <= hold_data;
      end
      if (arrived & hold_valid) begin
        frame_seen <= 1'b1;
      end
    end
  end

endmodule
