// ============================================================================
// ldg_run_ctrl.sv
// Run state machine and clear sequence
// ============================================================================

module ldg_run_ctrl
  import ldg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_aon_n,
  input  logic        test_mode,

  input  logic        run_clock_live,
  input  logic        dac_launch_next,
  input  logic        trig_sync,

  input  logic        cmd_start,
  input  logic        cmd_stop,
  input  logic        cmd_bist,
  input  logic        tables_valid,
  input  logic [3:0]  control_mute,
  input  logic [3:0]  window_log2,
  input  logic [3:0]  overload,
  input  logic        bist_done,

  output logic        running,
  output logic        clearing,
  output logic        bist_busy,
  output logic        clear,
  output logic        run_early,
  output logic        clear_early,
  output logic [9:0]  cyc_early,
  output logic [31:0] sample_count,
  output logic [2:0]  run_window_log2,
  output logic        bist_request,
  output logic        bist_end,
  output logic        start_refused,
  output logic        clock_request,
  output logic [3:0]  mute,

  output logic        clear_hist_req,
  input  logic [3:0]  clear_hist_gnt,
  output logic        clear_acc_req,
  input  logic        clear_acc_gnt,
  output logic [7:0]  clear_addr
);

  typedef enum logic [2:0] {
    ST_IDLE  = 3'd0,
    ST_CLEAR = 3'd1,
    ST_ALIGN = 3'd2,
    ST_RUN   = 3'd3,
    ST_BIST  = 3'd4
  } state_t;

  (* fsm_encoding = "none" *)
  state_t      state_q;
  state_t      state_d;
  logic        clear_full_q;
  logic        clear_full_d;
  logic        clear_start_q;
  logic        clear_start_d;
  logic [2:0]  window_d;
  logic [7:0]  clear_addr_q;
  logic [9:0]  cyc_q;
  logic [31:0] sample_count_q;
  logic [2:0]  window_q;
  logic [3:0]  overload_mute_q;
  logic [3:0]  mute_q;
  logic        trig_q;
  logic        refused_q;
  logic        bist_end_q;

  logic        rst_local_n;
  logic        rst_count_n;
  logic        start_request;
  logic        clear_step;
  logic        clear_last;
  logic        acc_in_range;
  logic        cyc_wrap;
  logic        start_clear;

  // ==========================================================================
  // Local reset release
  // ==========================================================================
  ldg_reset_stage u_reset_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_local_n (rst_local_n)
  );

  // SAMPLE_COUNT is a register of the register file, which a soft reset
  // keeps, so the counter takes the always-on reset (the chip reset alone)
  // and not the datapath reset on rst_n.
  ldg_reset_stage u_reset_stage_count (
    .clk         (clk),
    .rst_n       (rst_aon_n),
    .test_mode   (test_mode),
    .rst_local_n (rst_count_n)
  );

  // ==========================================================================
  // Requests
  // ==========================================================================
  // A trig and a COMMAND.start in the same cycle count once
  assign start_request = cmd_start | (trig_sync & ~trig_q);

  // ==========================================================================
  // Clear sequence
  // ==========================================================================
  // Words 144 to 207 of the accumulator memory hold the LMS integrators,
  // which only a reset or BIST clears.
  assign acc_in_range = (clear_addr_q < 8'(BANK_WORDS))
                      | (clear_full_q & (clear_addr_q < 8'(INTEGRATOR_BASE + INTEGRATOR_WORDS)));

  assign clear_hist_req = (state_q == ST_CLEAR) & run_clock_live;
  assign clear_acc_req  = (state_q == ST_CLEAR) & run_clock_live & acc_in_range;
  assign clear_addr     = clear_addr_q;

  assign clear_step = clear_hist_req
                    & (&clear_hist_gnt)
                    & (clear_acc_gnt | ~clear_acc_req);

  // Word 255 lies above the accumulator range, so the last step waits on the
  // history grants alone. Leaving the accumulator grant out keeps the ring's
  // request off the path into the next state and the enable copies.
  assign clear_last = clear_hist_req
                    & (&clear_hist_gnt)
                    & (clear_addr_q == 8'd255);

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      clear_addr_q <= 8'd0;
    end else if (state_q != ST_CLEAR) begin
      clear_addr_q <= 8'd0;
    end else if (clear_step) begin
      clear_addr_q <= clear_addr_q + 8'd1;
    end
  end

  // ==========================================================================
  // State machine
  // ==========================================================================
  // After reset the state is CLEAR with the integrators included, so the
  // datapath reset counts as clearing and the ring refuses memory commands.
  always_comb begin
    state_d       = state_q;
    clear_full_d  = clear_full_q;
    clear_start_d = clear_start_q;
    window_d      = window_q;
    case (state_q)
      ST_IDLE: begin
        if (cmd_bist) begin
          state_d = ST_BIST;
        end else if (start_request & tables_valid) begin
          state_d       = ST_CLEAR;
          clear_full_d  = 1'b0;
          clear_start_d = 1'b1;
          // A one-period window leaks the fundamental at -18 dB, so 0 runs as 1
          if (window_log2 > 4'd7) begin
            window_d = 3'd7;
          end else if (window_log2 == 4'd0) begin
            window_d = 3'd1;
          end else begin
            window_d = window_log2[2:0];
          end
        end
      end

      ST_CLEAR: begin
        if (cmd_stop & clear_start_q) begin
          state_d = ST_IDLE;
        end else if (clear_last & clear_start_q & dac_launch_next) begin
          state_d = ST_RUN;
        end else if (clear_last & clear_start_q) begin
          state_d = ST_ALIGN;
        end else if (clear_last) begin
          state_d = ST_IDLE;
        end
      end

      ST_ALIGN: begin
        if (cmd_stop) begin
          state_d = ST_IDLE;
        end else if (dac_launch_next) begin
          state_d = ST_RUN;
        end
      end

      ST_RUN: begin
        if (cmd_stop) begin
          state_d = ST_IDLE;
        end else if (cmd_bist) begin
          state_d = ST_BIST;
        end
      end

      ST_BIST: begin
        if (bist_done) begin
          state_d       = ST_CLEAR;
          clear_full_d  = 1'b1;
          clear_start_d = 1'b0;
        end
      end

      default: begin
        state_d       = ST_CLEAR;
        clear_full_d  = 1'b1;
        clear_start_d = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      state_q       <= ST_CLEAR;
      clear_full_q  <= 1'b1;
      clear_start_q <= 1'b0;
      window_q      <= 3'd0;
    end else begin
      state_q       <= state_d;
      clear_full_q  <= clear_full_d;
      clear_start_q <= clear_start_d;
      window_q      <= window_d;
    end
  end

  // ==========================================================================
  // Datapath enables
  // ==========================================================================
  // The units register run, clear and the cycle count once more on arrival,
  // so the datapath follows these flops one cycle later. RUN is entered one
  // cycle before a launch edge to keep cycle 0 of the datapath at DAC phase 0.
  (* keep *)
  logic run_early_q;
  (* keep *)
  logic clear_early_q;

  (* keep *)
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      run_early_q   <= 1'b0;
      clear_early_q <= 1'b1;
    end else begin
      run_early_q   <= (state_d == ST_RUN);
      clear_early_q <= (state_d == ST_CLEAR) | (state_d == ST_ALIGN);
    end
  end

  // ==========================================================================
  // Sample period and sample counters
  // ==========================================================================
  assign cyc_wrap = (cyc_q == 10'(SAMPLE_CYCLES - 1));

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      cyc_q <= 10'd0;
    end else if ((state_q != ST_RUN) | cyc_wrap) begin
      cyc_q <= 10'd0;
    end else begin
      cyc_q <= cyc_q + 10'd1;
    end
  end

  // A start may pass from CLEAR straight to RUN, so the counters are zeroed
  // during the whole clear sequence of a start.
  assign start_clear = ((state_q == ST_CLEAR) & clear_start_q) | (state_q == ST_ALIGN);

  always_ff @(posedge clk or negedge rst_count_n) begin
    if (!rst_count_n) begin
      sample_count_q <= 32'd0;
    end else if (start_clear) begin
      sample_count_q <= 32'd0;
    end else if ((state_q == ST_RUN) & cyc_wrap) begin
      sample_count_q <= sample_count_q + 32'd1;
    end
  end

  // ==========================================================================
  // Mute and events
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      overload_mute_q <= 4'd0;
    end else if (start_clear) begin
      overload_mute_q <= 4'd0;
    end else if (state_q == ST_RUN) begin
      overload_mute_q <= overload_mute_q | overload;
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      mute_q <= 4'hF;
    end else begin
      mute_q <= {4{state_q != ST_RUN}} | control_mute | overload_mute_q;
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      trig_q     <= 1'b1;
      refused_q  <= 1'b0;
      bist_end_q <= 1'b0;
    end else begin
      trig_q     <= trig_sync;
      refused_q  <= start_request & (((state_q == ST_IDLE) & ~tables_valid & ~cmd_bist) | (state_q == ST_BIST));
      bist_end_q <= (state_q == ST_BIST) & bist_done;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  assign running         = (state_q == ST_RUN);
  assign clearing        = (state_q == ST_CLEAR) | (state_q == ST_ALIGN);
  assign bist_busy       = (state_q == ST_BIST);
  assign clear           = (state_q == ST_CLEAR) | (state_q == ST_ALIGN);
  assign run_early       = run_early_q;
  assign clear_early     = clear_early_q;
  assign cyc_early       = cyc_q;
  assign sample_count    = sample_count_q;
  assign run_window_log2 = window_q;
  assign bist_request    = (state_q == ST_BIST);
  assign bist_end        = bist_end_q;
  assign start_refused   = refused_q;
  assign clock_request   = (state_q != ST_IDLE);
  assign mute            = mute_q;

endmodule
