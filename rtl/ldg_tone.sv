// ============================================================================
// ldg_tone.sv
// Tone engine, 36 tones per sample period
// ============================================================================

module ldg_tone (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        clear,
  input  logic [9:0]  cyc,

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

  localparam logic [9:0] LAST_ISSUE_END = 10'd144;
  localparam logic [9:0] SAMPLE_LOAD    = 10'd159;

  // --------------------------------------------------------------------------
  // Issue, one tone every 4 cycles
  // --------------------------------------------------------------------------
  logic       issue;
  logic [5:0] issue_tone;

  assign issue      = run & (cyc[1:0] == 2'd0) & (cyc < LAST_ISSUE_END);
  assign issue_tone = cyc[7:2];

  assign param_req  = issue;
  assign param_addr = issue_tone;

  logic       s1_valid;
  logic [5:0] s1_tone;
  logic       s2_valid;
  logic [5:0] s2_tone;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_tone  <= '0;
      s2_valid <= 1'b0;
      s2_tone  <= '0;
    end else if (clear) begin
      s1_valid <= 1'b0;
      s1_tone  <= '0;
      s2_valid <= 1'b0;
      s2_tone  <= '0;
    end else if (run) begin
      s1_valid <= issue;
      s1_tone  <= issue_tone;
      s2_valid <= s1_valid;
      s2_tone  <= s1_tone;
    end
  end

  // --------------------------------------------------------------------------
  // Parameter and state capture
  // --------------------------------------------------------------------------
  logic               s3_valid;
  logic               s3_cos_next;
  logic [5:0]         s3_tone;
  logic [47:0]        s3_phase;
  logic [47:0]        s3_increment;
  logic signed [15:0] s3_in_phase;
  logic signed [15:0] s3_quadrature;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid      <= 1'b0;
      s3_cos_next   <= 1'b0;
      s3_tone       <= '0;
      s3_phase      <= '0;
      s3_increment  <= '0;
      s3_in_phase   <= '0;
      s3_quadrature <= '0;
    end else if (clear) begin
      s3_valid      <= 1'b0;
      s3_cos_next   <= 1'b0;
      s3_tone       <= '0;
      s3_phase      <= '0;
      s3_increment  <= '0;
      s3_in_phase   <= '0;
      s3_quadrature <= '0;
    end else if (run) begin
      s3_valid    <= s2_valid;
      s3_cos_next <= s3_valid;
      if (s2_valid) begin
        s3_tone       <= s2_tone;
        s3_phase      <= state_rdata[47:0];
        s3_increment  <= param_rdata[47:0];
        s3_in_phase   <= param_rdata[63:48];
        s3_quadrature <= state_rdata[63:48];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Phase write-back, carry split over two stages
  // --------------------------------------------------------------------------
  logic        s4_valid;
  logic [5:0]  s4_tone;
  logic [24:0] s4_sum_low;
  logic [23:0] s4_phase_high;
  logic [23:0] s4_increment_high;
  logic        s5_valid;
  logic [5:0]  s5_tone;
  logic [47:0] s5_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid          <= 1'b0;
      s4_tone           <= '0;
      s4_sum_low        <= '0;
      s4_phase_high     <= '0;
      s4_increment_high <= '0;
      s5_valid          <= 1'b0;
      s5_tone           <= '0;
      s5_phase          <= '0;
    end else if (clear) begin
      s4_valid          <= 1'b0;
      s4_tone           <= '0;
      s4_sum_low        <= '0;
      s4_phase_high     <= '0;
      s4_increment_high <= '0;
      s5_valid          <= 1'b0;
      s5_tone           <= '0;
      s5_phase          <= '0;
    end else if (run) begin
      s4_valid          <= s3_valid;
      s4_tone           <= s3_tone;
      s4_sum_low        <= {1'b0, s3_phase[23:0]} + {1'b0, s3_increment[23:0]};
      s4_phase_high     <= s3_phase[47:24];
      s4_increment_high <= s3_increment[47:24];
      s5_valid          <= s4_valid;
      s5_tone           <= s4_tone;
      s5_phase[23:0]    <= s4_sum_low[23:0];
      s5_phase[47:24]   <= s4_phase_high + s4_increment_high + {23'd0, s4_sum_low[24]};
    end
  end

  // Read at 4t and write-back at 4t+5 never share a cycle.
  assign state_req   = issue | (run & s5_valid);
  assign state_we    = ~issue;
  assign state_addr  = issue ? issue_tone : s5_tone;
  assign state_wdata = {16'd0, s5_phase};
  assign state_wmask = {16'd0, {48{1'b1}}};

  // --------------------------------------------------------------------------
  // Lookup address, sine then cosine of each tone
  // --------------------------------------------------------------------------
  logic        l0_valid;
  logic        l0_cosine;
  logic [1:0]  l0_quadrant;
  logic [23:0] l0_offset;
  logic [3:0]  l0_k;
  logic [1:0]  l0_chan;

  assign l0_cosine   = ~s3_valid;
  assign l0_quadrant = s3_phase[47:46] + {1'b0, l0_cosine};
  assign l0_offset   = l0_quadrant[0] ? ~s3_phase[45:22] : s3_phase[45:22];

  always_comb begin
    l0_chan = 2'd3;
    l0_k    = 4'(s3_tone - 6'd27);
    if (s3_tone < 6'd9) begin
      l0_chan = 2'd0;
      l0_k    = s3_tone[3:0];
    end else if (s3_tone < 6'd18) begin
      l0_chan = 2'd1;
      l0_k    = 4'(s3_tone - 6'd9);
    end else if (s3_tone < 6'd27) begin
      l0_chan = 2'd2;
      l0_k    = 4'(s3_tone - 6'd18);
    end
  end

  // the fundamental has no cosine term, so its second slot stays empty
  assign l0_valid = s3_valid | (s3_cos_next & (l0_k != 4'd0));

  logic               l1_valid;
  logic [7:0]         l1_index;
  logic [15:0]        l1_frac;
  logic               l1_negate;
  logic signed [15:0] l1_amplitude;
  logic               l1_fund;
  logic               l1_first;
  logic               l1_last;
  logic [1:0]         l1_chan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_valid     <= 1'b0;
      l1_index     <= '0;
      l1_frac      <= '0;
      l1_negate    <= 1'b0;
      l1_amplitude <= '0;
      l1_fund      <= 1'b0;
      l1_first     <= 1'b0;
      l1_last      <= 1'b0;
      l1_chan      <= '0;
    end else if (clear) begin
      l1_valid     <= 1'b0;
      l1_index     <= '0;
      l1_frac      <= '0;
      l1_negate    <= 1'b0;
      l1_amplitude <= '0;
      l1_fund      <= 1'b0;
      l1_first     <= 1'b0;
      l1_last      <= 1'b0;
      l1_chan      <= '0;
    end else if (run) begin
      l1_valid     <= l0_valid;
      l1_index     <= l0_offset[23:16];
      l1_frac      <= l0_offset[15:0];
      l1_negate    <= l0_quadrant[1];
      l1_amplitude <= l0_cosine ? s3_quadrature : s3_in_phase;
      l1_fund      <= (l0_k == 4'd0);
      l1_first     <= (l0_k == 4'd0) & ~l0_cosine;
      l1_last      <= (l0_k == 4'd8) & l0_cosine;
      l1_chan      <= l0_chan;
    end
  end

  assign sine_req  = run & l1_valid;
  assign sine_addr = l1_index;

  // --------------------------------------------------------------------------
  // Fraction square while the table read is in flight
  // --------------------------------------------------------------------------
  logic               l2_valid;
  logic [15:0]        l2_frac;
  logic [23:0]        l2_square_low;
  logic [23:0]        l2_square_high;
  logic               l2_negate;
  logic signed [15:0] l2_amplitude;
  logic               l2_fund;
  logic               l2_first;
  logic               l2_last;
  logic [1:0]         l2_chan;
  logic [31:0]        l2_square;

  assign l2_square = {8'd0, l2_square_low} + {l2_square_high, 8'd0};

  logic               l3_valid;
  logic [15:0]        l3_frac;
  logic [15:0]        l3_frac_square;
  logic               l3_negate;
  logic signed [15:0] l3_amplitude;
  logic               l3_fund;
  logic               l3_first;
  logic               l3_last;
  logic [1:0]         l3_chan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_valid       <= 1'b0;
      l2_frac        <= '0;
      l2_square_low  <= '0;
      l2_square_high <= '0;
      l2_negate      <= 1'b0;
      l2_amplitude   <= '0;
      l2_fund        <= 1'b0;
      l2_first       <= 1'b0;
      l2_last        <= 1'b0;
      l2_chan        <= '0;
      l3_valid       <= 1'b0;
      l3_frac        <= '0;
      l3_frac_square <= '0;
      l3_negate      <= 1'b0;
      l3_amplitude   <= '0;
      l3_fund        <= 1'b0;
      l3_first       <= 1'b0;
      l3_last        <= 1'b0;
      l3_chan        <= '0;
    end else if (clear) begin
      l2_valid       <= 1'b0;
      l2_frac        <= '0;
      l2_square_low  <= '0;
      l2_square_high <= '0;
      l2_negate      <= 1'b0;
      l2_amplitude   <= '0;
      l2_fund        <= 1'b0;
      l2_first       <= 1'b0;
      l2_last        <= 1'b0;
      l2_chan        <= '0;
      l3_valid       <= 1'b0;
      l3_frac        <= '0;
      l3_frac_square <= '0;
      l3_negate      <= 1'b0;
      l3_amplitude   <= '0;
      l3_fund        <= 1'b0;
      l3_first       <= 1'b0;
      l3_last        <= 1'b0;
      l3_chan        <= '0;
    end else if (run) begin
      l2_valid       <= l1_valid;
      l2_frac        <= l1_frac;
      l2_square_low  <= l1_frac * l1_frac[7:0];
      l2_square_high <= l1_frac * l1_frac[15:8];
      l2_negate      <= l1_negate;
      l2_amplitude   <= l1_amplitude;
      l2_fund        <= l1_fund;
      l2_first       <= l1_first;
      l2_last        <= l1_last;
      l2_chan        <= l1_chan;
      l3_valid       <= l2_valid;
      l3_frac        <= l2_frac;
      l3_frac_square <= l2_square[31:16];
      l3_negate      <= l2_negate;
      l3_amplitude   <= l2_amplitude;
      l3_fund        <= l2_fund;
      l3_first       <= l2_first;
      l3_last        <= l2_last;
      l3_chan        <= l2_chan;
    end
  end

  // --------------------------------------------------------------------------
  // Interpolation: value + slope * f - curvature * f^2
  // --------------------------------------------------------------------------
  logic               i4_valid;
  logic [15:0]        i4_frac;
  logic [15:0]        i4_frac_square;
  logic [27:0]        i4_value;
  logic [21:0]        i4_slope;
  logic [13:0]        i4_curvature;
  logic               i4_negate;
  logic signed [15:0] i4_amplitude;
  logic               i4_fund;
  logic               i4_first;
  logic               i4_last;
  logic [1:0]         i4_chan;

  logic               i5_valid;
  logic [27:0]        i5_value;
  logic [29:0]        i5_slope_low;
  logic [29:0]        i5_slope_high;
  logic [21:0]        i5_curvature_low;
  logic [21:0]        i5_curvature_high;
  logic               i5_negate;
  logic signed [15:0] i5_amplitude;
  logic               i5_fund;
  logic               i5_first;
  logic               i5_last;
  logic [1:0]         i5_chan;
  logic [37:0]        i5_slope_product;
  logic [29:0]        i5_curvature_product;

  assign i5_slope_product     = {8'd0, i5_slope_low} + {i5_slope_high, 8'd0};
  assign i5_curvature_product = {8'd0, i5_curvature_low} + {i5_curvature_high, 8'd0};

  logic               i6_valid;
  logic [27:0]        i6_value;
  logic [21:0]        i6_slope_term;
  logic [13:0]        i6_curvature_term;
  logic               i6_negate;
  logic signed [15:0] i6_amplitude;
  logic               i6_fund;
  logic               i6_first;
  logic               i6_last;
  logic [1:0]         i6_chan;

  logic               i7_valid;
  logic [28:0]        i7_partial;
  logic signed [15:0] i7_rounding;
  logic               i7_negate;
  logic signed [15:0] i7_amplitude;
  logic               i7_fund;
  logic               i7_first;
  logic               i7_last;
  logic [1:0]         i7_chan;
  logic [28:0]        i7_sum;

  assign i7_sum = i7_partial + 29'($signed(i7_rounding));

  logic               i8_valid;
  logic [22:0]        i8_magnitude;
  logic               i8_negate;
  logic signed [15:0] i8_amplitude;
  logic               i8_fund;
  logic               i8_first;
  logic               i8_last;
  logic [1:0]         i8_chan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i4_valid          <= 1'b0;
      i4_frac           <= '0;
      i4_frac_square    <= '0;
      i4_value          <= '0;
      i4_slope          <= '0;
      i4_curvature      <= '0;
      i4_negate         <= 1'b0;
      i4_amplitude      <= '0;
      i4_fund           <= 1'b0;
      i4_first          <= 1'b0;
      i4_last           <= 1'b0;
      i4_chan           <= '0;
      i5_valid          <= 1'b0;
      i5_value          <= '0;
      i5_slope_low      <= '0;
      i5_slope_high     <= '0;
      i5_curvature_low  <= '0;
      i5_curvature_high <= '0;
      i5_negate         <= 1'b0;
      i5_amplitude      <= '0;
      i5_fund           <= 1'b0;
      i5_first          <= 1'b0;
      i5_last           <= 1'b0;
      i5_chan           <= '0;
      i6_valid          <= 1'b0;
      i6_value          <= '0;
      i6_slope_term     <= '0;
      i6_curvature_term <= '0;
      i6_negate         <= 1'b0;
      i6_amplitude      <= '0;
      i6_fund           <= 1'b0;
      i6_first          <= 1'b0;
      i6_last           <= 1'b0;
      i6_chan           <= '0;
      i7_valid          <= 1'b0;
      i7_partial        <= '0;
      i7_rounding       <= '0;
      i7_negate         <= 1'b0;
      i7_amplitude      <= '0;
      i7_fund           <= 1'b0;
      i7_first          <= 1'b0;
      i7_last           <= 1'b0;
      i7_chan           <= '0;
      i8_valid          <= 1'b0;
      i8_magnitude      <= '0;
      i8_negate         <= 1'b0;
      i8_amplitude      <= '0;
      i8_fund           <= 1'b0;
      i8_first          <= 1'b0;
      i8_last           <= 1'b0;
      i8_chan           <= '0;
    end else if (clear) begin
      i4_valid          <= 1'b0;
      i4_frac           <= '0;
      i4_frac_square    <= '0;
      i4_value          <= '0;
      i4_slope          <= '0;
      i4_curvature      <= '0;
      i4_negate         <= 1'b0;
      i4_amplitude      <= '0;
      i4_fund           <= 1'b0;
      i4_first          <= 1'b0;
      i4_last           <= 1'b0;
      i4_chan           <= '0;
      i5_valid          <= 1'b0;
      i5_value          <= '0;
      i5_slope_low      <= '0;
      i5_slope_high     <= '0;
      i5_curvature_low  <= '0;
      i5_curvature_high <= '0;
      i5_negate         <= 1'b0;
      i5_amplitude      <= '0;
      i5_fund           <= 1'b0;
      i5_first          <= 1'b0;
      i5_last           <= 1'b0;
      i5_chan           <= '0;
      i6_valid          <= 1'b0;
      i6_value          <= '0;
      i6_slope_term     <= '0;
      i6_curvature_term <= '0;
      i6_negate         <= 1'b0;
      i6_amplitude      <= '0;
      i6_fund           <= 1'b0;
      i6_first          <= 1'b0;
      i6_last           <= 1'b0;
      i6_chan           <= '0;
      i7_valid          <= 1'b0;
      i7_partial        <= '0;
      i7_rounding       <= '0;
      i7_negate         <= 1'b0;
      i7_amplitude      <= '0;
      i7_fund           <= 1'b0;
      i7_first          <= 1'b0;
      i7_last           <= 1'b0;
      i7_chan           <= '0;
      i8_valid          <= 1'b0;
      i8_magnitude      <= '0;
      i8_negate         <= 1'b0;
      i8_amplitude      <= '0;
      i8_fund           <= 1'b0;
      i8_first          <= 1'b0;
      i8_last           <= 1'b0;
      i8_chan           <= '0;
    end else if (run) begin
      i4_valid          <= l3_valid;
      i4_frac           <= l3_frac;
      i4_frac_square    <= l3_frac_square;
      i4_value          <= sine_rdata[63:36];
      i4_slope          <= sine_rdata[35:14];
      i4_curvature      <= sine_rdata[13:0];
      i4_negate         <= l3_negate;
      i4_amplitude      <= l3_amplitude;
      i4_fund           <= l3_fund;
      i4_first          <= l3_first;
      i4_last           <= l3_last;
      i4_chan           <= l3_chan;
      i5_valid          <= i4_valid;
      i5_value          <= i4_value;
      i5_slope_low      <= i4_slope * i4_frac[7:0];
      i5_slope_high     <= i4_slope * i4_frac[15:8];
      i5_curvature_low  <= i4_curvature * i4_frac_square[7:0];
      i5_curvature_high <= i4_curvature * i4_frac_square[15:8];
      i5_negate         <= i4_negate;
      i5_amplitude      <= i4_amplitude;
      i5_fund           <= i4_fund;
      i5_first          <= i4_first;
      i5_last           <= i4_last;
      i5_chan           <= i4_chan;
      i6_valid          <= i5_valid;
      i6_value          <= i5_value;
      i6_slope_term     <= i5_slope_product[37:16];
      i6_curvature_term <= i5_curvature_product[29:16];
      i6_negate         <= i5_negate;
      i6_amplitude      <= i5_amplitude;
      i6_fund           <= i5_fund;
      i6_first          <= i5_first;
      i6_last           <= i5_last;
      i6_chan           <= i5_chan;
      i7_valid          <= i6_valid;
      i7_partial        <= {1'b0, i6_value} + {7'd0, i6_slope_term};
      i7_rounding       <= 16'sd16 - $signed({2'b00, i6_curvature_term});
      i7_negate         <= i6_negate;
      i7_amplitude      <= i6_amplitude;
      i7_fund           <= i6_fund;
      i7_first          <= i6_first;
      i7_last           <= i6_last;
      i7_chan           <= i6_chan;
      i8_valid          <= i7_valid;
      i8_magnitude      <= i7_sum[27:5];
      i8_negate         <= i7_negate;
      i8_amplitude      <= i7_amplitude;
      i8_fund           <= i7_fund;
      i8_first          <= i7_first;
      i8_last           <= i7_last;
      i8_chan           <= i7_chan;
    end
  end

  // --------------------------------------------------------------------------
  // Amplitude multiply and rounding
  // --------------------------------------------------------------------------
  logic               m9_valid;
  logic signed [23:0] m9_value;
  logic signed [15:0] m9_amplitude;
  logic               m9_fund;
  logic               m9_first;
  logic               m9_last;
  logic [1:0]         m9_chan;

  logic               m10_valid;
  logic signed [32:0] m10_low;
  logic signed [31:0] m10_high;
  logic               m10_fund;
  logic               m10_first;
  logic               m10_last;
  logic [1:0]         m10_chan;

  logic               m11_valid;
  logic signed [39:0] m11_product;
  logic               m11_fund;
  logic               m11_first;
  logic               m11_last;
  logic [1:0]         m11_chan;
  logic signed [39:0] m11_rounded;
  logic signed [24:0] m11_term;

  // low byte of the amplitude is unsigned, the rounding constant rides with it
  assign m11_rounded = m11_product + (m11_fund ? 40'sd16384 : 40'sd1048576);
  assign m11_term    = m11_fund ? 25'(m11_rounded >>> 15) : 25'(m11_rounded >>> 21);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m9_valid     <= 1'b0;
      m9_value     <= '0;
      m9_amplitude <= '0;
      m9_fund      <= 1'b0;
      m9_first     <= 1'b0;
      m9_last      <= 1'b0;
      m9_chan      <= '0;
      m10_valid    <= 1'b0;
      m10_low      <= '0;
      m10_high     <= '0;
      m10_fund     <= 1'b0;
      m10_first    <= 1'b0;
      m10_last     <= 1'b0;
      m10_chan     <= '0;
      m11_valid    <= 1'b0;
      m11_product  <= '0;
      m11_fund     <= 1'b0;
      m11_first    <= 1'b0;
      m11_last     <= 1'b0;
      m11_chan     <= '0;
    end else if (clear) begin
      m9_valid     <= 1'b0;
      m9_value     <= '0;
      m9_amplitude <= '0;
      m9_fund      <= 1'b0;
      m9_first     <= 1'b0;
      m9_last      <= 1'b0;
      m9_chan      <= '0;
      m10_valid    <= 1'b0;
      m10_low      <= '0;
      m10_high     <= '0;
      m10_fund     <= 1'b0;
      m10_first    <= 1'b0;
      m10_last     <= 1'b0;
      m10_chan     <= '0;
      m11_valid    <= 1'b0;
      m11_product  <= '0;
      m11_fund     <= 1'b0;
      m11_first    <= 1'b0;
      m11_last     <= 1'b0;
      m11_chan     <= '0;
    end else if (run) begin
      m9_valid     <= i8_valid;
      m9_value     <= i8_negate ? -$signed({1'b0, i8_magnitude}) : $signed({1'b0, i8_magnitude});
      m9_amplitude <= i8_amplitude;
      m9_fund      <= i8_fund;
      m9_first     <= i8_first;
      m9_last      <= i8_last;
      m9_chan      <= i8_chan;
      m10_valid    <= m9_valid;
      m10_low      <= m9_value * $signed({1'b0, m9_amplitude[7:0]});
      m10_high     <= m9_value * $signed(m9_amplitude[15:8]);
      m10_fund     <= m9_fund;
      m10_first    <= m9_first;
      m10_last     <= m9_last;
      m10_chan     <= m9_chan;
      m11_valid    <= m10_valid;
      m11_product  <= 40'(m10_low) + (40'(m10_high) <<< 8);
      m11_fund     <= m10_fund;
      m11_first    <= m10_first;
      m11_last     <= m10_last;
      m11_chan     <= m10_chan;
    end
  end

  // --------------------------------------------------------------------------
  // Channel sums and saturation
  // --------------------------------------------------------------------------
  logic signed [25:0] a12_sum;
  logic               a12_done;
  logic [1:0]         a12_chan;
  logic signed [23:0] a12_saturated;
  logic signed [23:0] result [4];

  always_comb begin
    a12_saturated = a12_sum[23:0];
    if (a12_sum > 26'sd8388607) begin
      a12_saturated = 24'sh7FFFFF;
    end else if (a12_sum < -26'sd8388608) begin
      a12_saturated = 24'sh800000;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a12_sum  <= '0;
      a12_done <= 1'b0;
      a12_chan <= '0;
      for (int c = 0; c < 4; c++) begin
        result[c] <= '0;
      end
    end else if (clear) begin
      a12_sum  <= '0;
      a12_done <= 1'b0;
      a12_chan <= '0;
      for (int c = 0; c < 4; c++) begin
        result[c] <= '0;
      end
    end else if (run) begin
      a12_done <= m11_valid & m11_last;
      if (m11_valid) begin
        a12_chan <= m11_chan;
        if (m11_first) begin
          a12_sum <= 26'(m11_term);
        end else begin
          a12_sum <= a12_sum + 26'(m11_term);
        end
      end
      if (a12_done) begin
        result[a12_chan] <= a12_saturated;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_valid  <= 1'b0;
      tone_sample <= '0;
    end else if (clear) begin
      tone_valid  <= 1'b0;
      tone_sample <= '0;
    end else begin
      tone_valid <= run & (cyc == SAMPLE_LOAD);
      if (run & (cyc == SAMPLE_LOAD)) begin
        tone_sample <= {result[3], result[2], result[1], result[0]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Highest-priority user: every request is granted
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n & run) begin
      assert (!param_req | param_gnt);
      assert (!state_req | state_gnt);
      assert (!sine_req | sine_gnt);
    end
  end

endmodule
