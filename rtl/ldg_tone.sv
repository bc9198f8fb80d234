// ============================================================================
// ldg_tone.sv
// Tone engine, 36 tones per sample period
// ============================================================================

module ldg_tone (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        run_early,
  input  logic        clear_early,
  input  logic [9:0]  cyc_early,

  output logic        param_req,
  output logic [5:0]  param_addr,
  input  logic        param_gnt,
  input  logic [63:0] param_rdata,

  output logic        state_req,
  output logic        state_we,
  output logic [5:0]  state_addr,
  output logic [63:0] state_wdata,
  output logic [63:0] state_wmask,
  input  logic        state_gnt,
  input  logic [63:0] state_rdata,

  output logic        sine_req,
  output logic [7:0]  sine_addr,
  input  logic        sine_gnt,
  input  logic [63:0] sine_rdata,

  output logic        tone_valid,
  output logic [95:0] tone_sample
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
  logic [9:0] cyc;

  (* keep *)
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      run   <= 1'b0;
      clear <= 1'b1;
      cyc   <= 10'd0;
    end else begin
      run   <= run_early;
      clear <= clear_early;
      cyc   <= cyc_early;
    end
  end

  localparam logic [9:0] LAST_ISSUE_END = 10'd144;
  localparam logic [9:0] LOOKUP_FIRST   = 10'd3;
  localparam logic [9:0] LOOKUP_LAST    = 10'd145;
  localparam logic [9:0] PIPE_END       = 10'd160;
  localparam logic [9:0] SAMPLE_LOAD    = 10'd159;
  localparam logic [9:0] LAST_CYCLE     = 10'd639;

  // --------------------------------------------------------------------------
  // Carry-save arithmetic
  // --------------------------------------------------------------------------
  function automatic logic [95:0] csa(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    logic [47:0] sum;
    logic [47:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // wide * digit + sum_in + carry_in + bit_in, as a sum and a carry vector
  function automatic logic [95:0] digit_product(input logic [27:0] wide, input logic [7:0] digit,
                                                input logic [47:0] sum_in, input logic [47:0] carry_in,
                                                input logic bit_in);
    logic [47:0] row [11];
    logic [95:0] t0;
    logic [95:0] t1;
    logic [95:0] t2;
    logic [95:0] t3;
    logic [95:0] t4;
    logic [95:0] t5;
    logic [95:0] t6;
    logic [95:0] t7;
    logic [95:0] t8;
    for (int i = 0; i < 8; i++) begin
      row[i] = digit[i] ? (48'(wide) << i) : 48'd0;
    end
    row[8]  = sum_in;
    row[9]  = carry_in;
    row[10] = 48'(bit_in);
    t0 = csa(row[0], row[1], row[2]);
    t1 = csa(row[3], row[4], row[5]);
    t2 = csa(row[6], row[7], row[10]);
    t3 = csa(t0[47:0], t0[95:48], t1[47:0]);
    t4 = csa(t1[95:48], t2[47:0], t2[95:48]);
    t5 = csa(t3[47:0], t3[95:48], t4[47:0]);
    t6 = csa(t4[95:48], row[8], row[9]);
    t7 = csa(t5[47:0], t5[95:48], t6[47:0]);
    t8 = csa(t7[47:0], t7[95:48], t6[95:48]);
    return t8;
  endfunction

  // carry into bit 8 of a sum and carry pair, from their bits 7 to 2
  function automatic logic low_carry(input logic [7:2] sum, input logic [7:2] carry);
    logic [6:0] total;
    total = {1'b0, sum} + {1'b0, carry};
    return total[6];
  endfunction

  // --------------------------------------------------------------------------
  // Cycle decodes, registered a cycle ahead
  // --------------------------------------------------------------------------
  // cyc is a copy of the run controller's count, which advances only in RUN
  // and wraps at the end of the period, so its next value is known here. Each
  // multiplier gets its own copy of the odd flag, and the slot decodes come
  // from registers, so that no wide select or macro request rides the buffer
  // tree of one cycle bit. The copies are on the gated branch, which runs in
  // every cycle in which cyc changes. The digit mux and the partial sum
  // masks of a multiplier take separate copies.
  localparam int ODD_COPIES          = 9;
  localparam int ODD_SQUARE          = 0;
  localparam int ODD_SLOPE           = 1;
  localparam int ODD_CURVATURE       = 2;
  localparam int ODD_PRODUCT         = 3;
  localparam int ODD_SQUARE_DIGIT    = 4;
  localparam int ODD_SLOPE_DIGIT     = 5;
  localparam int ODD_CURVATURE_DIGIT = 6;
  localparam int ODD_PRODUCT_DIGIT   = 7;
  localparam int ODD_CONTROL         = 8;

  logic [9:0]            cyc_following;
  (* keep *)
  logic [ODD_COPIES-1:0] odd_copy;
  logic                  odd;
  logic [3:0]            quarter_q;
  logic                  issue_window_q;
  logic                  write_window_q;
  logic                  cosine_q;

  assign cyc_following = (run & (cyc != LAST_CYCLE)) ? (cyc + 10'd1) : 10'd0;

  for (genvar i = 0; i < ODD_COPIES; i++) begin : g_odd_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_local_n) begin
      if (!rst_local_n) begin
        odd_copy[i] <= 1'b0;
      end else begin
        odd_copy[i] <= cyc_following[0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      quarter_q      <= 4'b0001;
      issue_window_q <= 1'b1;
      write_window_q <= 1'b0;
      cosine_q       <= 1'b1;
    end else begin
      quarter_q      <= 4'b0001 << cyc_following[1:0];
      issue_window_q <= (cyc_following < LAST_ISSUE_END);
      write_window_q <= (cyc_following > 10'd4) & (cyc_following < LAST_ISSUE_END + 10'd5);
      cosine_q       <= ~cyc_following[1];
    end
  end

  assign odd = odd_copy[ODD_CONTROL];

  // --------------------------------------------------------------------------
  // Issue, one tone every 4 cycles
  // --------------------------------------------------------------------------
  logic       issue;
  logic       capture;
  logic       write_back;
  logic [5:0] issue_tone;

  assign issue      = run & quarter_q[0] & issue_window_q;
  assign capture    = run & quarter_q[2] & issue_window_q;
  assign write_back = run & quarter_q[1] & write_window_q;
  assign issue_tone = cyc[7:2];

  assign param_req  = issue;
  assign param_addr = issue_tone;

  // --------------------------------------------------------------------------
  // Parameter and state capture at 4t+2, phase sum from 4t+2 to 4t+4
  // --------------------------------------------------------------------------
  logic [24:0]        sum_low;
  logic [23:0]        phase_high;
  logic [1:0]         phase_bits;
  logic [23:0]        increment_high;
  logic               high_carry;
  logic signed [15:0] in_phase;
  logic signed [15:0] quadrature;
  logic [15:0]        in_phase_magnitude;
  logic [15:0]        quadrature_magnitude;
  logic [15:1]        in_phase_upper;
  logic [15:1]        quadrature_upper;
  logic               tone_fund;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      sum_low              <= '0;
      phase_high           <= '0;
      phase_bits           <= '0;
      increment_high       <= '0;
      high_carry           <= 1'b0;
      in_phase             <= '0;
      quadrature           <= '0;
      in_phase_upper       <= '0;
      quadrature_upper     <= '0;
      tone_fund            <= 1'b0;
    end else if (capture) begin
      sum_low              <= {1'b0, state_rdata[23:0]} + {1'b0, param_rdata[23:0]};
      phase_high           <= state_rdata[47:24];
      phase_bits           <= state_rdata[23:22];
      increment_high       <= param_rdata[47:24];
      in_phase             <= param_rdata[63:48];
      quadrature           <= state_rdata[63:48];
      in_phase_upper       <= param_rdata[63] ? 15'(-param_rdata[63:49] - 15'(param_rdata[48])) : param_rdata[63:49];
      quadrature_upper     <= state_rdata[63] ? 15'(-state_rdata[63:49] - 15'(state_rdata[48])) : state_rdata[63:49];
      tone_fund            <= (issue_tone == 6'd0) | (issue_tone == 6'd9) | (issue_tone == 6'd18) | (issue_tone == 6'd27);
    end else if (run & quarter_q[3]) begin
      {high_carry, increment_high[11:0]} <= {1'b0, phase_high[11:0]} + {1'b0, increment_high[11:0]} + {12'd0, sum_low[24]};
    end else if (run & quarter_q[0]) begin
      increment_high[23:12] <= phase_high[23:12] + increment_high[23:12] + {11'd0, high_carry};
    end
  end

  // The read at 4t and the write-back at 4t+5 never share a cycle.
  assign state_req   = issue | write_back;
  assign state_we    = ~issue;
  assign state_addr  = issue ? issue_tone : 6'(issue_tone - 6'd1);
  assign state_wdata = {16'd0, increment_high, sum_low[23:0]};
  assign state_wmask = {16'd0, {48{1'b1}}};

  // --------------------------------------------------------------------------
  // Lookup slots, sine at 4t+4 and cosine at 4t+6
  // --------------------------------------------------------------------------
  // Lookup j is issued in cycle E = 2j+4. Every stage below is tied to E by a
  // fixed offset and holds its value for two cycles, so that each multiplier
  // works on one 8-bit digit in each of the two cycles.
  logic        lookup_load;
  logic        cosine;
  logic [1:0]  quadrant;
  logic [23:0] offset;
  logic [15:0] amplitude;
  logic [15:0] amplitude_magnitude;
  logic        silent;

  assign lookup_load         = run & odd & (cyc >= LOOKUP_FIRST) & (cyc <= LOOKUP_LAST);
  assign cosine              = cosine_q;
  assign quadrant            = phase_high[23:22] + {1'b0, cosine};
  assign offset              = quadrant[0] ? ~{phase_high[21:0], phase_bits} : {phase_high[21:0], phase_bits};
  assign silent              = cosine & tone_fund;

  // The magnitude's LSB is always the value's own, so only the upper bits
  // are registered
  assign in_phase_magnitude   = {in_phase_upper, in_phase[0]};
  assign quadrature_magnitude = {quadrature_upper, quadrature[0]};

  assign amplitude           = cosine ? quadrature : in_phase;
  assign amplitude_magnitude = cosine ? quadrature_magnitude : in_phase_magnitude;

  // amplitude, product sign and fundamental flag travel with the lookup
  typedef struct packed {
    logic [15:0] magnitude;
    logic        negative;
    logic        fund;
  } amp_t;

  logic        lookup_valid;
  logic [7:0]  lookup_index;
  logic [15:0] lookup_frac;
  amp_t        amp [6];

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      lookup_valid <= 1'b0;
    end else if (clear) begin
      lookup_valid <= 1'b0;
    end else if (run & odd) begin
      lookup_valid <= lookup_load & ~silent;
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      lookup_index <= '0;
      lookup_frac  <= '0;
      amp[0]       <= '0;
    end else if (lookup_load) begin
      lookup_index     <= offset[23:16];
      lookup_frac      <= offset[15:0];
      amp[0].magnitude <= silent ? 16'd0 : amplitude_magnitude;
      amp[0].negative  <= quadrant[1] ^ amplitude[15];
      amp[0].fund      <= tone_fund & ~cosine;
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      for (int s = 1; s < 6; s++) begin
        amp[s] <= '0;
      end
    end else if (run & odd) begin
      for (int s = 1; s < 6; s++) begin
        amp[s] <= amp[s-1];
      end
    end
  end

  assign sine_req  = run & lookup_valid & ~odd;
  assign sine_addr = lookup_index;

  // --------------------------------------------------------------------------
  // Fraction square, E and E+1
  // --------------------------------------------------------------------------
  // The two low bits of a digit product's carry vector are always zero, so
  // the two low sum bits can never carry into bit 8. Neither pair is stored.
  logic [23:2] square_sum;
  logic [23:2] square_carry;
  logic [95:0] square_next;
  logic [15:0] frac_b;
  logic [15:0] frac_square;

  assign square_next = digit_product(28'(lookup_frac), odd_copy[ODD_SQUARE_DIGIT] ? lookup_frac[15:8] : lookup_frac[7:0],
                                     odd_copy[ODD_SQUARE] ? 48'(square_sum[23:8]) : 48'd0,
                                     odd_copy[ODD_SQUARE] ? 48'(square_carry[23:8]) : 48'd0,
                                     odd_copy[ODD_SQUARE] & low_carry(square_sum[7:2], square_carry[7:2]));

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      square_sum   <= '0;
      square_carry <= '0;
    end else begin
      square_sum   <= square_next[23:2];
      square_carry <= square_next[71:50];
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      frac_b      <= '0;
      frac_square <= '0;
    end else if (run) begin
      if (odd) begin
        frac_b <= lookup_frac;
      end else begin
        frac_square <= 16'((square_sum + square_carry) >> 6);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slope and curvature products, E+2 to E+4
  // --------------------------------------------------------------------------
  // The sine wrapper holds its read data until the next read, so the word
  // read in E is used in both E+2 and E+3.
  logic [29:2] slope_sum;
  logic [29:2] slope_carry;
  logic [95:0] slope_next;
  logic [21:2] curvature_sum;
  logic [21:2] curvature_carry;
  logic [95:0] curvature_next;
  logic [13:0] curvature_b;
  logic [13:0] curvature_operand;
  logic [27:0] value_b;

  assign slope_next = digit_product(28'(sine_rdata[35:14]), odd_copy[ODD_SLOPE_DIGIT] ? frac_b[15:8] : frac_b[7:0],
                                    odd_copy[ODD_SLOPE] ? 48'(slope_sum[29:8]) : 48'd0,
                                    odd_copy[ODD_SLOPE] ? 48'(slope_carry[29:8]) : 48'd0,
                                    odd_copy[ODD_SLOPE] & low_carry(slope_sum[7:2], slope_carry[7:2]));

  assign curvature_operand = odd_copy[ODD_CURVATURE_DIGIT] ? sine_rdata[13:0] : curvature_b;
  assign curvature_next    = digit_product(28'(curvature_operand),
                                           odd_copy[ODD_CURVATURE_DIGIT] ? frac_square[7:0] : frac_square[15:8],
                                           odd_copy[ODD_CURVATURE] ? 48'd0 : 48'(curvature_sum[21:8]),
                                           odd_copy[ODD_CURVATURE] ? 48'd0 : 48'(curvature_carry[21:8]),
                                           ~odd_copy[ODD_CURVATURE] & low_carry(curvature_sum[7:2], curvature_carry[7:2]));

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      slope_sum       <= '0;
      slope_carry     <= '0;
      curvature_sum   <= '0;
      curvature_carry <= '0;
    end else begin
      slope_sum       <= slope_next[29:2];
      slope_carry     <= slope_next[77:50];
      curvature_sum   <= curvature_next[21:2];
      curvature_carry <= curvature_next[69:50];
    end
  end

  // --------------------------------------------------------------------------
  // Interpolation sum, E+4 to E+7: m = (v + slope - curvature + 16) >> 5
  // --------------------------------------------------------------------------
  logic [21:0] slope_term;
  logic [13:0] curvature_term;
  logic [28:0] partial;
  logic [22:0] magnitude;
  logic [95:0] partial_rows;
  logic [28:0] interpolated;

  assign partial_rows = csa(48'(value_b), 48'(slope_term), 48'd16);
  assign interpolated = partial - {15'd0, curvature_term};

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      value_b        <= '0;
      curvature_b    <= '0;
      slope_term     <= '0;
      curvature_term <= '0;
      partial        <= '0;
      magnitude      <= '0;
    end else if (run) begin
      if (odd) begin
        value_b        <= sine_rdata[63:36];
        curvature_b    <= sine_rdata[13:0];
        curvature_term <= 14'((curvature_sum + curvature_carry) >> 6);
        partial        <= partial_rows[28:0] + partial_rows[76:48];
        magnitude      <= interpolated[27:5];
      end else begin
        slope_term <= 22'((slope_sum + slope_carry) >> 6);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Amplitude product, E+8 and E+9
  // --------------------------------------------------------------------------
  logic [31:0] product_sum;
  logic [31:0] product_carry;
  logic [95:0] product_next;
  logic [7:0]  product_low;

  assign product_next = digit_product(28'(magnitude), odd_copy[ODD_PRODUCT_DIGIT] ? amp[4].magnitude[15:8] : amp[4].magnitude[7:0],
                                      odd_copy[ODD_PRODUCT] ? 48'(product_sum[31:8]) : 48'd0,
                                      odd_copy[ODD_PRODUCT] ? 48'(product_carry[31:8]) : 48'd0,
                                      odd_copy[ODD_PRODUCT] & low_carry(product_sum[7:2], product_carry[7:2]));

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      product_sum   <= '0;
      product_carry <= '0;
      product_low   <= '0;
    end else begin
      product_sum   <= product_next[31:0];
      product_carry <= product_next[79:48];
      if (odd) begin
        product_low <= product_sum[7:0] + product_carry[7:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sign and rounding, E+10 and E+11
  // --------------------------------------------------------------------------
  // With the product p = 256 h + l held as h = sum + carry, the value
  // (+/-p + 2^(shift-1)) / 256 is (sum ^ s) + (carry ^ s) + s + [s and l = 0]
  // + 2^(shift-9), so the negation needs no separate adder.
  logic        negative;
  logic [31:0] round_constant;
  logic [95:0] round_rows;
  logic [16:0] round_low_next;
  logic [15:0] round_low;
  logic        round_carry;
  logic [15:0] round_high_sum;
  logic [15:0] round_high_carry;
  logic [15:0] round_high;
  logic [31:0] rounded;
  logic [24:0] term;

  assign negative       = amp[5].negative;
  assign round_constant = (amp[5].fund ? 32'd64 : 32'd4096) | {31'd0, negative};
  assign round_rows     = csa(48'(product_sum ^ {32{negative}}), 48'(product_carry ^ {32{negative}}), 48'(round_constant));
  assign round_low_next = {1'b0, round_rows[15:0]} + {1'b0, round_rows[63:48]} + {16'd0, negative & (product_low == 8'd0)};
  assign round_high     = round_high_sum + round_high_carry + {15'd0, round_carry};
  assign rounded        = {round_high, round_low};

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      round_low        <= '0;
      round_carry      <= 1'b0;
      round_high_sum   <= '0;
      round_high_carry <= '0;
      term             <= '0;
    end else if (run) begin
      if (odd) begin
        term <= amp[5].fund ? rounded[31:7] : 25'($signed(rounded[31:13]));
      end else begin
        round_low        <= round_low_next[15:0];
        round_carry      <= round_low_next[16];
        round_high_sum   <= round_rows[31:16];
        round_high_carry <= round_rows[79:64];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Channel sums and saturation, E+12 and E+13
  // --------------------------------------------------------------------------
  logic signed [25:0] channel_sum;
  logic               channel_first;
  logic               channel_done;
  logic [1:0]         channel;
  logic signed [23:0] saturated;
  logic signed [23:0] result [4];

  assign channel_first = (cyc == 10'd16) | (cyc == 10'd52) | (cyc == 10'd88) | (cyc == 10'd124);
  assign channel_done  = (cyc == 10'd51) | (cyc == 10'd87) | (cyc == 10'd123) | (cyc == SAMPLE_LOAD);
  assign channel       = (cyc < 10'd52) ? 2'd0 : ((cyc < 10'd88) ? 2'd1 : ((cyc < 10'd124) ? 2'd2 : 2'd3));

  always_comb begin
    saturated = channel_sum[23:0];
    if (channel_sum > 26'sd8388607) begin
      saturated = 24'sh7FFFFF;
    end else if (channel_sum < -26'sd8388608) begin
      saturated = 24'sh800000;
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      channel_sum <= '0;
    end else if (run & ~odd & (cyc < PIPE_END)) begin
      channel_sum <= channel_first ? 26'($signed(term)) : channel_sum + 26'($signed(term));
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      for (int c = 0; c < 4; c++) begin
        result[c] <= '0;
      end
    end else if (clear) begin
      for (int c = 0; c < 4; c++) begin
        result[c] <= '0;
      end
    end else if (run & channel_done) begin
      result[channel] <= saturated;
    end
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------
  // The lanes load tone_sample in the tone_valid cycle. Channel 0 changes
  // again from cycle 52 of the next period.
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      tone_valid <= 1'b0;
    end else if (clear) begin
      tone_valid <= 1'b0;
    end else begin
      tone_valid <= run & (cyc == SAMPLE_LOAD);
    end
  end

  assign tone_sample = {result[3], result[2], result[1], result[0]};

  // --------------------------------------------------------------------------
  // Highest-priority user: every request is granted
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_local_n & run) begin
      assert (!param_req | param_gnt);
      assert (!state_req | state_gnt);
      assert (!sine_req | sine_gnt);
    end
  end

endmodule
