// ============================================================================
// ldg_mbist.sv
// March C- controller for all ten macros
// ============================================================================

module ldg_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        request,
  output logic        done,
  output logic        func_hold,

  output logic        bist_en,
  output logic        bist_men_256,
  output logic        bist_men_64,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic        bist_data,

  input  logic [63:0] dout_tone_sine,
  input  logic [63:0] dout_corr_sine,
  input  logic [63:0] dout_tone_param,
  input  logic [63:0] dout_tone_state,
  input  logic [31:0] dout_hist0,
  input  logic [31:0] dout_hist1,
  input  logic [31:0] dout_hist2,
  input  logic [31:0] dout_hist3,
  input  logic [31:0] dout_coef,
  input  logic [47:0] dout_corr_acc,

  output logic [9:0]  fail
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

  // March C- elements:
  //   0 up (w0), 1 up (r0 w1), 2 up (r1 w0), 3 down (r0 w1), 4 down (r1 w0), 5 up (r0)
  typedef enum logic [2:0] {
    PH_IDLE  = 3'd0,
    PH_HOLD  = 3'd1,
    PH_ENTER = 3'd2,
    PH_MARCH = 3'd3,
    PH_LEAVE = 3'd4,
    PH_EXIT  = 3'd5,
    PH_DRAIN = 3'd6,
    PH_DONE  = 3'd7
  } phase_t;

  (* fsm_encoding = "none" *)
  phase_t      phase_q;
  logic [2:0]  wait_q;
  logic [2:0]  element_q;
  logic [7:0]  address_q;
  logic        second_q;

  logic        op_read;
  logic        op_data;
  logic        op_last;
  logic        element_down;
  logic        address_end;

  logic        issue_q;
  logic        issue_64_q;
  logic        issue_wen_q;
  logic        issue_ren_q;
  logic [7:0]  issue_addr_q;
  logic        issue_data_q;
  logic        bist_en_q;
  logic        hold_q;

  logic        port_q;
  logic        port_64_q;
  logic        port_expect_q;
  logic        compare_q;
  logic        compare_64_q;
  logic        expect_q;
  logic        sample_q;
  logic        sample_64_q;
  logic        sample_expect_q;
  logic        check_q;
  logic        check_64_q;

  logic [15:0] group_tone_sine_q;
  logic [15:0] group_corr_sine_q;
  logic [15:0] group_tone_param_q;
  logic [15:0] group_tone_state_q;
  logic [7:0]  group_hist0_q;
  logic [7:0]  group_hist1_q;
  logic [7:0]  group_hist2_q;
  logic [7:0]  group_hist3_q;
  logic [7:0]  group_coef_q;
  logic [11:0] group_corr_acc_q;
  logic [9:0]  fail_q;

  // ==========================================================================
  // Element decode
  // ==========================================================================
  // The first operation of each two-operation element is the read
  assign element_down = (element_q == 3'd3) | (element_q == 3'd4);
  assign op_last      = (element_q == 3'd0) | (element_q == 3'd5) | second_q;
  assign op_read      = (element_q == 3'd5) | ((element_q != 3'd0) & ~second_q);

  always_comb begin
    case (element_q)
      3'd1:    op_data = second_q;
      3'd2:    op_data = ~second_q;
      3'd3:    op_data = second_q;
      3'd4:    op_data = ~second_q;
      default: op_data = 1'b0;
    endcase
  end

  assign address_end = element_down ? (address_q == 8'd0) : (address_q == 8'd255);

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  // Every functional enable is held low for several cycles on each side of
  // each change of the BIST enable, and the BIST enables are low in the
  // cycle after it rises and the cycle before it falls, as the macro
  // datasheet requires.
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      phase_q   <= PH_IDLE;
      wait_q    <= 3'd0;
      element_q <= 3'd0;
      address_q <= 8'd0;
      second_q  <= 1'b0;
    end else begin
      case (phase_q)
        PH_IDLE: begin
          wait_q    <= 3'd0;
          element_q <= 3'd0;
          address_q <= 8'd0;
          second_q  <= 1'b0;
          if (request) begin
            phase_q <= PH_HOLD;
          end
        end

        PH_HOLD: begin
          wait_q <= wait_q + 3'd1;
          if (wait_q == 3'd3) begin
            wait_q  <= 3'd0;
            phase_q <= PH_ENTER;
          end
        end

        PH_ENTER: begin
          wait_q <= wait_q + 3'd1;
          if (wait_q == 3'd1) begin
            wait_q  <= 3'd0;
            phase_q <= PH_MARCH;
          end
        end

        PH_MARCH: begin
          if (!op_last) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            if (!address_end) begin
              address_q <= element_down ? (address_q - 8'd1) : (address_q + 8'd1);
            end else if (element_q == 3'd5) begin
              phase_q <= PH_LEAVE;
            end else begin
              element_q <= element_q + 3'd1;
              address_q <= ((element_q == 3'd2) | (element_q == 3'd3)) ? 8'd255 : 8'd0;
            end
          end
        end

        PH_LEAVE: begin
          wait_q <= wait_q + 3'd1;
          if (wait_q == 3'd3) begin
            wait_q  <= 3'd0;
            phase_q <= PH_EXIT;
          end
        end

        PH_EXIT: begin
          wait_q <= wait_q + 3'd1;
          if (wait_q == 3'd2) begin
            wait_q  <= 3'd0;
            phase_q <= PH_DRAIN;
          end
        end

        PH_DRAIN: begin
          phase_q <= PH_DONE;
        end

        PH_DONE: begin
          if (!request) begin
            phase_q <= PH_IDLE;
          end
        end

        default: begin
          phase_q <= PH_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Macro port registers
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      issue_q      <= 1'b0;
      issue_64_q   <= 1'b0;
      issue_wen_q  <= 1'b0;
      issue_ren_q  <= 1'b0;
      issue_addr_q <= 8'd0;
      issue_data_q <= 1'b0;
      bist_en_q    <= 1'b0;
      hold_q       <= 1'b0;
    end else begin
      issue_q      <= (phase_q == PH_MARCH);
      issue_64_q   <= (phase_q == PH_MARCH) & (address_q[7:6] == 2'b00);
      issue_wen_q  <= (phase_q == PH_MARCH) & ~op_read;
      issue_ren_q  <= (phase_q == PH_MARCH) & op_read;
      issue_addr_q <= address_q;
      issue_data_q <= op_data;
      bist_en_q    <= (phase_q == PH_ENTER) | (phase_q == PH_MARCH) | (phase_q == PH_LEAVE);
      // set together with the HOLD state, so the arbiters see a register
      hold_q       <= ((phase_q != PH_IDLE) & (phase_q != PH_DONE)) | ((phase_q == PH_IDLE) & request);
    end
  end

  assign bist_en      = bist_en_q;
  assign bist_men_256 = issue_q;
  assign bist_men_64  = issue_64_q;
  assign bist_wen     = issue_wen_q;
  assign bist_ren     = issue_ren_q;
  assign bist_addr    = issue_addr_q;
  assign bist_data    = issue_data_q;
  assign func_hold    = hold_q;
  assign done         = (phase_q == PH_DONE);

  // ==========================================================================
  // Comparators
  // ==========================================================================
  // A read issued in cycle n reaches the macro from the wrapper's BIST port
  // register in cycle n+1, has its data on the macro output in cycle n+2 and
  // in the wrapper's read register in cycle n+3. Mismatches are reduced to
  // groups of four bits in that cycle, far from the macros, and ORed into
  // the fail bits a cycle later. The last read lands inside the EXIT phase.
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      port_q          <= 1'b0;
      port_64_q       <= 1'b0;
      port_expect_q   <= 1'b0;
      compare_q       <= 1'b0;
      compare_64_q    <= 1'b0;
      expect_q        <= 1'b0;
      sample_q        <= 1'b0;
      sample_64_q     <= 1'b0;
      sample_expect_q <= 1'b0;
      check_q         <= 1'b0;
      check_64_q      <= 1'b0;
    end else begin
      port_q          <= issue_ren_q;
      port_64_q       <= issue_ren_q & issue_64_q;
      port_expect_q   <= issue_data_q;
      compare_q       <= port_q;
      compare_64_q    <= port_64_q;
      expect_q        <= port_expect_q;
      sample_q        <= compare_q;
      sample_64_q     <= compare_64_q;
      sample_expect_q <= expect_q;
      check_q         <= sample_q;
      check_64_q      <= sample_64_q;
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      group_tone_sine_q  <= '0;
      group_corr_sine_q  <= '0;
      group_tone_param_q <= '0;
      group_tone_state_q <= '0;
      group_hist0_q      <= '0;
      group_hist1_q      <= '0;
      group_hist2_q      <= '0;
      group_hist3_q      <= '0;
      group_coef_q       <= '0;
      group_corr_acc_q   <= '0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        group_tone_sine_q[g]  <= sample_q    & (|(dout_tone_sine[4*g +: 4]  ^ {4{sample_expect_q}}));
        group_corr_sine_q[g]  <= sample_q    & (|(dout_corr_sine[4*g +: 4]  ^ {4{sample_expect_q}}));
        group_tone_param_q[g] <= sample_64_q & (|(dout_tone_param[4*g +: 4] ^ {4{sample_expect_q}}));
        group_tone_state_q[g] <= sample_64_q & (|(dout_tone_state[4*g +: 4] ^ {4{sample_expect_q}}));
      end
      for (int g = 0; g < 8; g++) begin
        group_hist0_q[g] <= sample_q & (|(dout_hist0[4*g +: 4] ^ {4{sample_expect_q}}));
        group_hist1_q[g] <= sample_q & (|(dout_hist1[4*g +: 4] ^ {4{sample_expect_q}}));
        group_hist2_q[g] <= sample_q & (|(dout_hist2[4*g +: 4] ^ {4{sample_expect_q}}));
        group_hist3_q[g] <= sample_q & (|(dout_hist3[4*g +: 4] ^ {4{sample_expect_q}}));
        group_coef_q[g]  <= sample_q & (|(dout_coef[4*g +: 4]  ^ {4{sample_expect_q}}));
      end
      for (int g = 0; g < 12; g++) begin
        group_corr_acc_q[g] <= sample_q & (|(dout_corr_acc[4*g +: 4] ^ {4{sample_expect_q}}));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      fail_q <= 10'd0;
    end else if (phase_q == PH_HOLD) begin
      fail_q <= 10'd0;
    end else if (check_q | check_64_q) begin
      fail_q <= fail_q | {|group_corr_acc_q,
                          |group_coef_q,
                          |group_hist3_q,
                          |group_hist2_q,
                          |group_hist1_q,
                          |group_hist0_q,
                          |group_tone_state_q,
                          |group_tone_param_q,
                          |group_corr_sine_q,
                          |group_tone_sine_q};
    end
  end

  assign fail = fail_q;

endmodule
