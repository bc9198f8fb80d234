// ============================================================================
// ldg_hb_seq.sv
// Half-band schedule, coefficient reads and tap addresses
// ============================================================================

module ldg_hb_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       run_early,
  input  logic       clear_early,
  input  logic       tone_valid,

  // coefficient memory
  output logic       coef_req,
  output logic [7:0] coef_addr,
  input  logic       coef_gnt,

  // lane control, common to all four lanes
  output logic       hist_req,
  output logic       hist_we,
  output logic [7:0] hist_addr,
  output logic [1:0] hist_source,
  output logic       mac_valid,
  output logic       mac_first,
  output logic       mac_second,
  output logic       capture_odd,
  output logic       capture_first,
  output logic       capture_third,
  output logic       final_low,
  output logic       final_high,
  output logic       out_load,
  output logic [1:0] out_select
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
  logic       clear;

  (* keep *)
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      run   <= 1'b0;
      clear <= 1'b1;
    end else begin
      run   <= run_early;
      clear <= clear_early;
    end
  end

  // ==========================================================================
  // Schedule counter
  // ==========================================================================
  // r counts cycles from the one after tone_valid; the control flops below
  // are loaded from r_next, so each is high in its own cycle r.
  localparam logic [9:0] R_LAST = 10'd1023;

  logic [9:0] r;
  logic [9:0] r_next;
  logic       active;
  logic [6:0] period;

  always_comb begin
    if (tone_valid) begin
      r_next = '0;
    end else if (r == R_LAST) begin
      r_next = r;
    end else begin
      r_next = r + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      r      <= '0;
      active <= 1'b0;
      period <= '0;
    end else if (clear) begin
      r      <= '0;
      active <= 1'b0;
      period <= '0;
    end else if (run) begin
      r <= r_next;
      if (tone_valid) begin
        active <= 1'b1;
      end
      if (active && r == 10'd203) begin
        period <= period + 7'd1;
      end
    end
  end

  // ==========================================================================
  // Decode of the next cycle
  // ==========================================================================
  logic       go;
  logic       hb1_read;
  logic       hb2a_read;
  logic       hb2b_read;
  logic [6:0] hb1_tap;
  logic [4:0] hb2a_tap;
  logic [4:0] hb2b_tap;
  logic [6:0] hb1_word;
  logic [4:0] hb2_base;
  logic [4:0] hb2_word;
  logic [7:0] next_hist_addr;
  logic [7:0] next_coef_addr;
  logic       next_write;
  logic [1:0] next_source;

  assign go = active | tone_valid;
  assign hb1_read = go & (r_next >= 10'd1) & (r_next <= 10'd128);
  assign hb2a_read = go & (r_next >= 10'd134) & (r_next <= 10'd165);
  assign hb2b_read = go & (r_next >= 10'd167) & (r_next <= 10'd198);
  assign hb1_tap = 7'(r_next - 10'd1);
  assign hb2a_tap = 5'(r_next - 10'd134);
  assign hb2b_tap = 5'(r_next - 10'd167);
  assign hb2_base = {period[3:0], 1'b0};

  always_comb begin
    next_write = 1'b0;
    next_source = 2'd0;
    hb1_word = period;
    hb2_word = hb2_base;
    next_coef_addr = '0;
    if (go && r_next == 10'd0) begin
      next_write = 1'b1;
      next_source = 2'd0;
    end
    if (go && r_next == 10'd133) begin
      next_write = 1'b1;
      next_source = 2'd1;
    end
    if (go && r_next == 10'd166) begin
      next_write = 1'b1;
      next_source = 2'd2;
      hb2_word = hb2_base + 5'd1;
    end
    if (hb1_read) begin
      hb1_word = period - hb1_tap;
      next_coef_addr = {2'b00, hb1_tap[6] ? ~hb1_tap[5:0] : hb1_tap[5:0]};
    end
    if (hb2a_read) begin
      hb2_word = hb2_base - hb2a_tap;
      next_coef_addr = {4'b0100, hb2a_tap[4] ? ~hb2a_tap[3:0] : hb2a_tap[3:0]};
    end
    if (hb2b_read) begin
      hb2_word = hb2_base + 5'd1 - hb2b_tap;
      next_coef_addr = {4'b0100, hb2b_tap[4] ? ~hb2b_tap[3:0] : hb2b_tap[3:0]};
    end
  end

  // output slots: previous y2[4n-1], then y2[4n], y2[4n+1], y2[4n+2]
  logic [1:0] next_select;

  always_comb begin
    if (r_next == 10'd10) begin
      next_select = 2'd0;
    end else if (r_next == 10'd330) begin
      next_select = 2'd2;
    end else begin
      next_select = 2'd1;
    end
  end

  assign next_hist_addr = (go && r_next >= 10'd133) ? {3'b100, hb2_word} : {1'b0, hb1_word};

  // ==========================================================================
  // Control registers
  // ==========================================================================
  logic hist_pending;
  logic coef_pending;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      hist_pending  <= 1'b0;
      hist_we       <= 1'b0;
      hist_addr     <= '0;
      hist_source   <= '0;
      coef_pending  <= 1'b0;
      coef_addr     <= '0;
      mac_valid     <= 1'b0;
      mac_first     <= 1'b0;
      mac_second    <= 1'b0;
      capture_odd   <= 1'b0;
      capture_first <= 1'b0;
      capture_third <= 1'b0;
      final_low     <= 1'b0;
      final_high    <= 1'b0;
      out_load      <= 1'b0;
      out_select    <= '0;
    end else if (clear) begin
      hist_pending  <= 1'b0;
      hist_we       <= 1'b0;
      hist_addr     <= '0;
      hist_source   <= '0;
      coef_pending  <= 1'b0;
      coef_addr     <= '0;
      mac_valid     <= 1'b0;
      mac_first     <= 1'b0;
      mac_second    <= 1'b0;
      capture_odd   <= 1'b0;
      capture_first <= 1'b0;
      capture_third <= 1'b0;
      final_low     <= 1'b0;
      final_high    <= 1'b0;
      out_load      <= 1'b0;
      out_select    <= '0;
    end else if (run) begin
      hist_pending  <= next_write | hb1_read | hb2a_read | hb2b_read;
      hist_we       <= next_write;
      hist_addr     <= next_hist_addr;
      hist_source   <= next_source;
      coef_pending  <= hb1_read | hb2a_read | hb2b_read;
      coef_addr     <= next_coef_addr;
      mac_valid     <= go & (((r_next >= 10'd3) & (r_next <= 10'd130)) | ((r_next >= 10'd136) & (r_next <= 10'd167)) | ((r_next >= 10'd169) & (r_next <= 10'd200)));
      mac_first     <= go & ((r_next == 10'd3) | (r_next == 10'd136) | (r_next == 10'd169));
      mac_second    <= go & (r_next >= 10'd136);
      capture_odd   <= go & (r_next == 10'd66);
      capture_first <= go & (r_next == 10'd151);
      capture_third <= go & (r_next == 10'd184);
      final_low     <= go & ((r_next == 10'd131) | (r_next == 10'd168) | (r_next == 10'd201));
      final_high    <= go & ((r_next == 10'd132) | (r_next == 10'd169) | (r_next == 10'd202));
      out_load      <= go & ((r_next == 10'd10) | (r_next == 10'd170) | (r_next == 10'd330) | (r_next == 10'd490));
      out_select    <= next_select;
    end
  end

  // Requests are dropped at once when the run stops, so the ring and the
  // clear sequence can reach the macros.
  assign hist_req = hist_pending & run;
  assign coef_req = coef_pending & run;

  // The schedule has no slack for a refused read.
  always_ff @(posedge clk) begin
    if (rst_local_n && coef_req) begin
      assert (coef_gnt)
      else $error("ldg_hb_seq: coefficient read refused");
    end
  end

endmodule
