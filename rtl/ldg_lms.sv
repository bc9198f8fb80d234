// ============================================================================
// ldg_lms.sv
// LMS update of the injection terms after each window
// ============================================================================

module ldg_lms (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        run_early,
  input  logic        adapt_en,
  input  logic [4:0]  lms_shift,

  input  logic        end_valid,
  input  logic [1:0]  end_chan,
  input  logic        end_bank,
  input  logic [15:0] end_age,

  output logic        acc_req,
  output logic        acc_we,
  output logic [7:0]  acc_addr,
  output logic [47:0] acc_wdata,
  output logic [47:0] acc_wmask,
  input  logic        acc_gnt,
  input  logic [47:0] acc_rdata,

  output logic        param_req,
  output logic        param_we,
  output logic [5:0]  param_addr,
  output logic [63:0] param_wdata,
  output logic [63:0] param_wmask,
  input  logic        param_gnt,

  output logic        state_req,
  output logic        state_we,
  output logic [5:0]  state_addr,
  output logic [63:0] state_wdata,
  output logic [63:0] state_wmask,
  input  logic        state_gnt,

  input  logic        host_term_busy,
  output logic        lms_term_busy,

  output logic [15:0] adapt_latency,
  output logic        latency_valid,
  output logic        adapt_late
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

  localparam logic [15:0] LATENCY_BOUND = 16'd640;

  // --------------------------------------------------------------------------
  // Pending window ends, one per channel, each with its age
  // --------------------------------------------------------------------------
  logic [3:0]  pending;
  logic [3:0]  pending_bank;
  logic [4:0]  pending_shift [4];
  logic [15:0] pending_age [4];

  typedef enum logic [2:0] {
    LMS_IDLE,
    LMS_CLAIM,
    LMS_READ,
    LMS_WAIT,
    LMS_SHIFT,
    LMS_LOW,
    LMS_HIGH,
    LMS_WRITE
  } lms_state_t;

  (* fsm_encoding = "none" *)
  lms_state_t  state;
  logic [1:0]  chan;
  logic        bank;
  logic [3:0]  k;
  logic [1:0]  read_index;
  logic [2:0]  returned;
  logic        finish_now;

  logic [1:0]  next_chan;
  logic        any_pending;

  always_comb begin
    next_chan   = 2'd0;
    any_pending = |pending;
    if (pending[0]) begin
      next_chan = 2'd0;
    end else if (pending[1]) begin
      next_chan = 2'd1;
    end else if (pending[2]) begin
      next_chan = 2'd2;
    end else begin
      next_chan = 2'd3;
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      pending      <= '0;
      pending_bank <= '0;
      for (int c = 0; c < 4; c++) begin
        pending_shift[c] <= '0;
        pending_age[c]   <= '0;
      end
    end else if (!run) begin
      pending      <= '0;
      pending_bank <= '0;
      for (int c = 0; c < 4; c++) begin
        pending_shift[c] <= '0;
        pending_age[c]   <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (end_valid & adapt_en & (end_chan == 2'(c))) begin
          pending[c]      <= 1'b1;
          pending_bank[c]  <= end_bank;
          pending_shift[c] <= lms_shift;
          pending_age[c]   <= end_age + 16'd1;
        end else begin
          if (finish_now & (chan == 2'(c))) begin
            pending[c] <= 1'b0;
          end
          if (pending[c] & (pending_age[c] != 16'hFFFF)) begin
            pending_age[c] <= pending_age[c] + 16'd1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word addresses
  // --------------------------------------------------------------------------
  logic [7:0] sum_word;
  logic [7:0] integrator_word;
  logic [5:0] tone;

  assign sum_word        = (bank ? 8'd72 : 8'd0) + {2'd0, chan, 4'd0} + {5'd0, chan, 1'b0} + {3'd0, k, 1'b0};
  assign integrator_word = 8'd144 + {2'd0, chan, 4'd0} + {3'd0, k - 4'd1, 1'b0};
  assign tone            = {1'b0, chan, 3'b000} + {4'b0000, chan} + {2'b00, k};

  // --------------------------------------------------------------------------
  // Update of one harmonic: read sums and integrators, subtract, write back
  // --------------------------------------------------------------------------
  logic               return1;
  logic               return2;
  logic [1:0]         return_index1;
  logic [1:0]         return_index2;
  logic signed [47:0] sum_in_phase;
  logic signed [47:0] sum_quadrature;
  logic signed [47:0] integrator_in_phase;
  logic signed [47:0] integrator_quadrature;
  logic signed [47:0] step_in_phase;
  logic signed [47:0] step_quadrature;
  logic [24:0]        low_in_phase;
  logic [24:0]        low_quadrature;
  logic [47:0]        new_in_phase;
  logic [47:0]        new_quadrature;
  logic               write_in_phase_done;
  logic               write_quadrature_done;
  logic               param_done;
  logic               state_done;

  logic [4:0]         shift_amount;
  logic [24:0]        high_in_phase;
  logic [24:0]        high_quadrature;
  logic [24:0]        high_in_phase_zero;
  logic [24:0]        high_in_phase_one;
  logic [24:0]        high_quadrature_zero;
  logic [24:0]        high_quadrature_one;
  logic               overflow_in_phase;
  logic               overflow_quadrature;

  // Upper halves, sign-extended by one bit to see overflow. Both borrow
  // cases are formed with the lower half, so the saturation step only selects.
  assign high_in_phase       = low_in_phase[24] ? high_in_phase_one : high_in_phase_zero;
  assign high_quadrature     = low_quadrature[24] ? high_quadrature_one : high_quadrature_zero;
  assign overflow_in_phase   = high_in_phase[24] ^ high_in_phase[23];
  assign overflow_quadrature = high_quadrature[24] ^ high_quadrature[23];

  logic acc_write_phase;
  logic acc_last_now;
  logic param_last_now;
  logic state_last_now;
  logic all_written_now;

  assign acc_write_phase = (state == LMS_WRITE);
  assign acc_last_now    = write_in_phase_done & (write_quadrature_done | acc_gnt);
  assign param_last_now  = param_done | param_gnt;
  assign state_last_now  = state_done | state_gnt;
  assign all_written_now = acc_write_phase & acc_last_now & param_last_now & state_last_now;
  assign finish_now      = all_written_now & (k == 4'd8);

  always_comb begin
    acc_req   = 1'b0;
    acc_we    = 1'b0;
    acc_addr  = sum_word;
    acc_wdata = '0;
    if (state == LMS_READ) begin
      acc_req  = run;
      acc_addr = read_index[1] ? (integrator_word + {7'd0, read_index[0]}) : (sum_word + {7'd0, read_index[0]});
    end else if (acc_write_phase & ~(write_in_phase_done & write_quadrature_done)) begin
      acc_req   = run;
      acc_we    = 1'b1;
      acc_addr  = integrator_word + {7'd0, write_in_phase_done};
      acc_wdata = write_in_phase_done ? new_quadrature : new_in_phase;
    end
  end

  assign acc_wmask = '1;

  assign param_req   = run & acc_write_phase & ~param_done;
  assign param_we    = 1'b1;
  assign param_addr  = tone;
  assign param_wdata = {new_in_phase[47:32], 48'd0};
  assign param_wmask = {16'hFFFF, 48'd0};

  assign state_req   = run & acc_write_phase & ~state_done;
  assign state_we    = 1'b1;
  assign state_addr  = tone;
  assign state_wdata = {new_quadrature[47:32], 48'd0};
  assign state_wmask = {16'hFFFF, 48'd0};

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      state                 <= LMS_IDLE;
      chan                  <= '0;
      bank                  <= 1'b0;
      k                     <= 4'd1;
      read_index            <= '0;
      returned              <= '0;
      return1               <= 1'b0;
      return2               <= 1'b0;
      return_index1         <= '0;
      return_index2         <= '0;
      sum_in_phase          <= '0;
      sum_quadrature        <= '0;
      integrator_in_phase   <= '0;
      integrator_quadrature <= '0;
      step_in_phase         <= '0;
      step_quadrature       <= '0;
      low_in_phase          <= '0;
      low_quadrature        <= '0;
      shift_amount          <= '0;
      high_in_phase_zero    <= '0;
      high_in_phase_one     <= '0;
      high_quadrature_zero  <= '0;
      high_quadrature_one   <= '0;
      new_in_phase          <= '0;
      new_quadrature        <= '0;
      write_in_phase_done   <= 1'b0;
      write_quadrature_done <= 1'b0;
      param_done            <= 1'b0;
      state_done            <= 1'b0;
    end else if (!run) begin
      state                 <= LMS_IDLE;
      read_index            <= '0;
      returned              <= '0;
      return1               <= 1'b0;
      return2               <= 1'b0;
    end else begin
      return1       <= (state == LMS_READ) & acc_gnt;
      return2       <= return1;
      return_index1 <= read_index;
      return_index2 <= return_index1;
      if (return2) begin
        returned <= returned + 3'd1;
        case (return_index2)
          2'd0:    sum_in_phase          <= acc_rdata;
          2'd1:    sum_quadrature        <= acc_rdata;
          2'd2:    integrator_in_phase   <= acc_rdata;
          default: integrator_quadrature <= acc_rdata;
        endcase
      end

      case (state)
        LMS_IDLE: begin
          if (any_pending) begin
            state      <= LMS_CLAIM;
            chan       <= next_chan;
            bank       <= pending_bank[next_chan];
            k          <= 4'd1;
            read_index <= '0;
            returned   <= '0;
          end
        end

        // lms_term_busy has been high for a cycle; the host's sequence wins a tie
        LMS_CLAIM: begin
          // the shift of a pending channel holds until its last harmonic
          shift_amount <= pending_shift[chan];
          if (~host_term_busy & lms_term_busy) begin
            state <= LMS_READ;
          end
        end

        LMS_READ: begin
          if (acc_gnt) begin
            read_index <= read_index + 2'd1;
            if (read_index == 2'd3) begin
              state <= LMS_WAIT;
            end
          end
        end

        LMS_WAIT: begin
          if (returned == 3'd4) begin
            state <= LMS_SHIFT;
          end
        end

        LMS_SHIFT: begin
          step_in_phase   <= sum_in_phase >>> shift_amount;
          step_quadrature <= sum_quadrature >>> shift_amount;
          state           <= LMS_LOW;
        end

        LMS_LOW: begin
          low_in_phase         <= {1'b0, integrator_in_phase[23:0]} - {1'b0, step_in_phase[23:0]};
          low_quadrature       <= {1'b0, integrator_quadrature[23:0]} - {1'b0, step_quadrature[23:0]};
          high_in_phase_zero   <= {integrator_in_phase[47], integrator_in_phase[47:24]} - {step_in_phase[47], step_in_phase[47:24]};
          high_in_phase_one    <= {integrator_in_phase[47], integrator_in_phase[47:24]} - {step_in_phase[47], step_in_phase[47:24]} - 25'd1;
          high_quadrature_zero <= {integrator_quadrature[47], integrator_quadrature[47:24]} - {step_quadrature[47], step_quadrature[47:24]};
          high_quadrature_one  <= {integrator_quadrature[47], integrator_quadrature[47:24]} - {step_quadrature[47], step_quadrature[47:24]} - 25'd1;
          state                <= LMS_HIGH;
        end

        LMS_HIGH: begin
          if (overflow_in_phase) begin
            new_in_phase <= high_in_phase[24] ? {1'b1, 47'd0} : {1'b0, {47{1'b1}}};
          end else begin
            new_in_phase <= {high_in_phase[23:0], low_in_phase[23:0]};
          end
          if (overflow_quadrature) begin
            new_quadrature <= high_quadrature[24] ? {1'b1, 47'd0} : {1'b0, {47{1'b1}}};
          end else begin
            new_quadrature <= {high_quadrature[23:0], low_quadrature[23:0]};
          end
          write_in_phase_done   <= 1'b0;
          write_quadrature_done <= 1'b0;
          param_done            <= 1'b0;
          state_done            <= 1'b0;
          state                 <= LMS_WRITE;
        end

        LMS_WRITE: begin
          if (acc_gnt & acc_req) begin
            if (write_in_phase_done) begin
              write_quadrature_done <= 1'b1;
            end else begin
              write_in_phase_done <= 1'b1;
            end
          end
          if (param_gnt) begin
            param_done <= 1'b1;
          end
          if (state_gnt) begin
            state_done <= 1'b1;
          end
          if (all_written_now) begin
            read_index <= '0;
            returned   <= '0;
            if (k == 4'd8) begin
              state <= LMS_IDLE;
            end else begin
              k     <= k + 4'd1;
              state <= LMS_CLAIM;
            end
          end
        end

        default: begin
          state <= LMS_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Term interlock with the host
  // --------------------------------------------------------------------------
  // Raised one cycle before the claim is checked and dropped after the last
  // term write of each harmonic, so it is low for at least one cycle between
  // harmonics. A claim that meets host_term_busy is withdrawn.
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      lms_term_busy <= 1'b0;
    end else if (!run) begin
      lms_term_busy <= 1'b0;
    end else if (state == LMS_CLAIM) begin
      lms_term_busy <= ~host_term_busy;
    end else if (all_written_now) begin
      lms_term_busy <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Latency of the last term write
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      adapt_latency <= '0;
      latency_valid <= 1'b0;
      adapt_late    <= 1'b0;
    end else begin
      latency_valid <= run & finish_now;
      adapt_late    <= run & finish_now & (pending_age[chan] > LATENCY_BOUND);
      if (run & finish_now) begin
        adapt_latency <= pending_age[chan];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local_n & latency_valid) begin
      assert (adapt_latency <= LATENCY_BOUND);
    end
    if (rst_local_n & run & end_valid & adapt_en) begin
      assert (!pending[end_chan]);
    end
    if (rst_local_n & run & host_term_busy) begin
      assert ((state == LMS_IDLE) | (state == LMS_CLAIM));
    end
  end

endmodule
