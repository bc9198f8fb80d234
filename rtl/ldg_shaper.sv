// ============================================================================
// ldg_shaper.sv
// Noise shaper with 6-bit quantizer, one code per 5 cycles
// ============================================================================

module ldg_shaper
  import ldg_pkg::NS_ORDER;
  import ldg_pkg::MUTE_CODE;
  import ldg_coef_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      run,
  input  logic                      clear,
  input  logic [9:0]                cyc,
  input  logic [SHAPER_IN_BITS-1:0] in_sample,
  input  logic                      overload_test,
  output logic [5:0]                code,
  output logic                      overload
);

  // ==========================================================================
  // Order tables
  // ==========================================================================
  localparam int ORDER_INDEX = NS_ORDER - 5;
  localparam int FRACTION    = SHAPER_FRACTION;
  localparam int SUM_BITS    = SHAPER_SUM_BITS[ORDER_INDEX];
  localparam int UPDATE_BITS = SHAPER_UPDATE_BITS[ORDER_INDEX];
  localparam int HIGH_BITS   = SUM_BITS - FRACTION;
  localparam int U_BITS      = SHAPER_IN_BITS + 1;
  localparam int U_LOW_BITS  = 14;

  function automatic int digit_count(input int state);
    int count;
    count = 0;
    for (int d = 0; d < SHAPER_MAX_DIGITS; d++) begin
      if (SHAPER_DIGIT_SIGN[ORDER_INDEX][state][d] != 0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int row_base(input int state);
    int base;
    base = 2;
    for (int i = 0; i < state; i++) begin
      base += digit_count(i);
    end
    return base;
  endfunction

  function automatic int negative_digits();
    int count;
    count = 0;
    for (int i = 0; i < NS_ORDER; i++) begin
      for (int d = 0; d < SHAPER_MAX_DIGITS; d++) begin
        if (SHAPER_DIGIT_SIGN[ORDER_INDEX][i][d] < 0) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic int input_digits();
    int count;
    count = 0;
    for (int d = 0; d < SHAPER_MAX_DIGITS; d++) begin
      if (SHAPER_INPUT_SIGN[ORDER_INDEX][d] != 0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int input_negative();
    int count;
    count = 0;
    for (int d = 0; d < SHAPER_MAX_DIGITS; d++) begin
      if (SHAPER_INPUT_SIGN[ORDER_INDEX][d] < 0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int clamp_bits(input int state);
    return SHAPER_CLAMP_BITS[ORDER_INDEX][state];
  endfunction

  function automatic int stage_shift(input int state);
    return SHAPER_STAGE_SHIFT[ORDER_INDEX][state];
  endfunction

  function automatic int digit_sign(input int state, input int digit);
    return SHAPER_DIGIT_SIGN[ORDER_INDEX][state][digit];
  endfunction

  function automatic int digit_shift(input int state, input int digit);
    return SHAPER_DIGIT_SHIFT[ORDER_INDEX][state][digit];
  endfunction

  function automatic int input_sign(input int digit);
    return SHAPER_INPUT_SIGN[ORDER_INDEX][digit];
  endfunction

  function automatic int input_shift(input int digit);
    return SHAPER_INPUT_SHIFT[ORDER_INDEX][digit];
  endfunction

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int l = 0; l < levels; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_for(input int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int ROWS        = row_base(NS_ORDER);
  localparam int LEVELS      = levels_for(ROWS);
  localparam int IN_ROWS     = input_digits() + 1;
  localparam int IN_LEVELS   = levels_for(IN_ROWS);

  // ==========================================================================
  // DAC phase
  // ==========================================================================
  // A one-hot phase register keeps the step enables off the cycle counter.
  // It starts at phase 0 with the first cycle of the run and follows cyc
  // modulo 5 from there, which the assertion checks.
  logic [4:0] phase_hot;
  logic [5:0] residue_sum;
  logic [2:0] cyc_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_hot <= 5'b00001;
    end else if (clear) begin
      phase_hot <= 5'b00001;
    end else if (run) begin
      phase_hot <= {phase_hot[3:0], phase_hot[4]};
    end
  end

  // 16 = 1 (mod 5), so the nibble sum keeps the residue
  assign residue_sum = 6'(cyc[3:0]) + 6'(cyc[7:4]) + 6'(cyc[9:8]);
  assign cyc_phase = 3'(residue_sum % 6'd5);

  always_ff @(posedge clk) begin
    if (rst_n && run) begin
      assert (phase_hot[cyc_phase])
      else $error("DAC phase out of step with cyc");
    end
  end

  logic step1;
  logic step2;
  logic step3;
  logic step4;
  logic step5;

  assign step1 = run & phase_hot[1];
  assign step2 = run & phase_hot[2];
  assign step3 = run & phase_hot[3];
  assign step4 = run & phase_hot[4];
  assign step5 = run & phase_hot[0];

  // ==========================================================================
  // States
  // ==========================================================================
  logic signed [SUM_BITS-1:0]    state_sum   [NS_ORDER];
  logic signed [UPDATE_BITS-1:0] state_upd   [NS_ORDER];
  logic signed [UPDATE_BITS-1:0] update      [NS_ORDER];
  logic signed [UPDATE_BITS-1:0] clamped     [NS_ORDER];
  logic                          hit         [NS_ORDER];
  logic                          trip;

  for (genvar i = 0; i < NS_ORDER; i++) begin : g_state
    localparam int BITS = clamp_bits(i) + 1;

    logic signed [BITS-1:0] value;
    logic                   above;
    logic                   below;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= '0;
      end else if (step5) begin
        if (trip) begin
          value <= '0;
        end else begin
          value <= clamped[i][BITS-1:0];
        end
      end
    end

    assign state_sum[i] = SUM_BITS'(value);
    assign state_upd[i] = UPDATE_BITS'(value);

    // clamp to [-2^(BITS-1), 2^(BITS-1) - 1]
    assign above = ~update[i][UPDATE_BITS-1] & (|update[i][UPDATE_BITS-2:BITS-1]);
    assign below = update[i][UPDATE_BITS-1] & ~(&update[i][UPDATE_BITS-2:BITS-1]);
    assign hit[i] = above | below;

    always_comb begin
      if (above) begin
        clamped[i] = UPDATE_BITS'({1'b0, {(BITS - 1){1'b1}}});
      end else if (below) begin
        clamped[i] = -(UPDATE_BITS'(1) <<< (BITS - 1));
      end else begin
        clamped[i] = update[i];
      end
    end
  end

  // ==========================================================================
  // Input scale
  // ==========================================================================
  logic signed [SHAPER_IN_BITS-1:0] sample_in;
  logic [U_BITS-1:0]                in_rows   [IN_LEVELS + 1][IN_ROWS] /* verilator split_var */;
  logic [U_BITS-1:0]                in_sum;
  logic [U_BITS-1:0]                in_carry;
  logic [U_LOW_BITS:0]              in_low;
  logic [U_BITS-U_LOW_BITS-1:0]     in_high_sum;
  logic [U_BITS-U_LOW_BITS-1:0]     in_high_carry;
  logic signed [U_BITS-1:0]         u;

  assign sample_in = in_sample;

  for (genvar d = 0; d < IN_ROWS - 1; d++) begin : g_input_row
    localparam int SIGN  = input_sign(d);
    localparam int SHIFT = input_shift(d);

    logic signed [U_BITS-1:0] shifted;

    assign shifted = U_BITS'(sample_in) >>> SHIFT;

    if (SIGN > 0) begin : g_plus
      assign in_rows[0][d] = shifted;
    end else begin : g_minus
      assign in_rows[0][d] = ~shifted;
    end
  end

  assign in_rows[0][IN_ROWS-1] = U_BITS'(input_negative());

  for (genvar l = 0; l < IN_LEVELS; l++) begin : g_input_level
    localparam int COUNT  = rows_after(IN_ROWS, l);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT   = rows_after(IN_ROWS, l + 1);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [U_BITS-1:0] a;
      logic [U_BITS-1:0] b;
      logic [U_BITS-1:0] c;

      assign a = in_rows[l][3*g];
      assign b = in_rows[l][3*g+1];
      assign c = in_rows[l][3*g+2];
      assign in_rows[l+1][2*g] = a ^ b ^ c;
      assign in_rows[l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar p = 3 * GROUPS; p < COUNT; p++) begin : g_pass
      assign in_rows[l+1][p - GROUPS] = in_rows[l][p];
    end

    for (genvar z = NEXT; z < IN_ROWS; z++) begin : g_unused
      assign in_rows[l+1][z] = '0;
    end
  end

  logic signed [U_BITS-1:0] u_scaled;
  logic signed [U_BITS-1:0] u_next;

  assign u_scaled[U_BITS-1:U_LOW_BITS] = in_high_sum + in_high_carry + (U_BITS - U_LOW_BITS)'(in_low[U_LOW_BITS]);
  assign u_scaled[U_LOW_BITS-1:0] = in_low[U_LOW_BITS-1:0];

  // The test input doubles the gain, so a full-scale input leaves the stable
  // range and the overload detector can be exercised from the host.
  assign u_next = overload_test ? (u_scaled <<< 1) : u_scaled;

  // pre-stage 1: carry-save rows; pre-stage 2: low half; phase 0: high half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_sum        <= '0;
      in_carry      <= '0;
      in_low        <= '0;
      in_high_sum   <= '0;
      in_high_carry <= '0;
      u             <= '0;
    end else if (clear) begin
      in_sum        <= '0;
      in_carry      <= '0;
      in_low        <= '0;
      in_high_sum   <= '0;
      in_high_carry <= '0;
      u             <= '0;
    end else begin
      if (step1) begin
        in_sum   <= in_rows[IN_LEVELS][0];
        in_carry <= in_rows[IN_LEVELS][1];
      end
      if (step2) begin
        in_low        <= (U_LOW_BITS + 1)'(in_sum[U_LOW_BITS-1:0]) + (U_LOW_BITS + 1)'(in_carry[U_LOW_BITS-1:0]);
        in_high_sum   <= in_sum[U_BITS-1:U_LOW_BITS];
        in_high_carry <= in_carry[U_BITS-1:U_LOW_BITS];
      end
      if (step5) begin
        u <= u_next;
      end
    end
  end

  // ==========================================================================
  // Stage 1: carry-save sum of the weighted states
  // ==========================================================================
  logic [SUM_BITS-1:0] tree [LEVELS + 1][ROWS] /* verilator split_var */;

  assign tree[0][0] = SUM_BITS'(u);
  assign tree[0][1] = SUM_BITS'((1 << (FRACTION - 1)) + negative_digits());

  for (genvar i = 0; i < NS_ORDER; i++) begin : g_term_state
    for (genvar d = 0; d < digit_count(i); d++) begin : g_term
      localparam int SIGN  = digit_sign(i, d);
      localparam int SHIFT = digit_shift(i, d);
      localparam int ROW   = row_base(i) + d;

      logic signed [SUM_BITS-1:0] shifted;

      assign shifted = state_sum[i] >>> SHIFT;

      if (SIGN > 0) begin : g_plus
        assign tree[0][ROW] = shifted;
      end else begin : g_minus
        assign tree[0][ROW] = ~shifted;
      end
    end
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT  = rows_after(ROWS, l);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT   = rows_after(ROWS, l + 1);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [SUM_BITS-1:0] a;
      logic [SUM_BITS-1:0] b;
      logic [SUM_BITS-1:0] c;

      assign a = tree[l][3*g];
      assign b = tree[l][3*g+1];
      assign c = tree[l][3*g+2];
      assign tree[l+1][2*g] = a ^ b ^ c;
      assign tree[l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar p = 3 * GROUPS; p < COUNT; p++) begin : g_pass
      assign tree[l+1][p - GROUPS] = tree[l][p];
    end

    for (genvar z = NEXT; z < ROWS; z++) begin : g_unused
      assign tree[l+1][z] = '0;
    end
  end

  logic [SUM_BITS-1:0]    sum_row;
  logic [SUM_BITS-1:0]    carry_row;
  logic [FRACTION:0]      first_low;
  logic [UPDATE_BITS-FRACTION-1:0] first_high_a;
  logic [UPDATE_BITS-FRACTION-1:0] first_high_b;
  logic signed [UPDATE_BITS-1:0] first_ext;
  logic signed [UPDATE_BITS-1:0] u_ext;

  assign first_ext = state_upd[0];
  assign u_ext = UPDATE_BITS'(u);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_row      <= '0;
      carry_row    <= '0;
      first_low    <= '0;
      first_high_a <= '0;
      first_high_b <= '0;
    end else if (clear) begin
      sum_row      <= '0;
      carry_row    <= '0;
      first_low    <= '0;
      first_high_a <= '0;
      first_high_b <= '0;
    end else if (step1) begin
      sum_row      <= tree[LEVELS][0];
      carry_row    <= tree[LEVELS][1];
      first_low    <= (FRACTION + 1)'(first_ext[FRACTION-1:0]) + (FRACTION + 1)'(u_ext[FRACTION-1:0]);
      first_high_a <= first_ext[UPDATE_BITS-1:FRACTION];
      first_high_b <= u_ext[UPDATE_BITS-1:FRACTION];
    end
  end

  // ==========================================================================
  // Stage 2: carry-propagate addition
  // ==========================================================================
  logic [FRACTION:0]       low_sum;
  logic [HIGH_BITS-1:0]    high_plain;
  logic [HIGH_BITS-1:0]    high_carried;
  logic signed [HIGH_BITS-1:0] level_wide;
  logic [UPDATE_BITS-1:0]  first_sum;

  // low half resolves only the carry; both high sums are ready for it
  assign low_sum = (FRACTION + 1)'(sum_row[FRACTION-1:0]) + (FRACTION + 1)'(carry_row[FRACTION-1:0]);
  assign high_plain = sum_row[SUM_BITS-1:FRACTION] + carry_row[SUM_BITS-1:FRACTION];
  assign high_carried = sum_row[SUM_BITS-1:FRACTION] + carry_row[SUM_BITS-1:FRACTION] + HIGH_BITS'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_wide <= '0;
      first_sum  <= '0;
    end else if (clear) begin
      level_wide <= '0;
      first_sum  <= '0;
    end else if (step2) begin
      if (low_sum[FRACTION]) begin
        level_wide <= high_carried;
      end else begin
        level_wide <= high_plain;
      end
      first_sum[FRACTION-1:0]           <= first_low[FRACTION-1:0];
      first_sum[UPDATE_BITS-1:FRACTION] <= first_high_a + first_high_b + (UPDATE_BITS - FRACTION)'(first_low[FRACTION]);
    end
  end

  // ==========================================================================
  // Stage 3: quantizer
  // ==========================================================================
  logic              level_high;
  logic              level_low;
  logic signed [5:0] level_next;
  logic signed [5:0] level;
  logic              saturated;

  assign level_high = ~level_wide[HIGH_BITS-1] & (|level_wide[HIGH_BITS-2:5]);
  assign level_low = level_wide[HIGH_BITS-1] & ~(&level_wide[HIGH_BITS-2:5]);

  always_comb begin
    if (level_high) begin
      level_next = 6'sd31;
    end else if (level_low) begin
      level_next = -6'sd32;
    end else begin
      level_next = level_wide[5:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level     <= '0;
      saturated <= 1'b0;
      code      <= MUTE_CODE;
    end else if (clear) begin
      level     <= '0;
      saturated <= 1'b0;
      code      <= MUTE_CODE;
    end else if (step3) begin
      level     <= level_next;
      saturated <= level_high | level_low;
      if (overload) begin
        code <= MUTE_CODE;
      end else begin
        code <= {~level_next[5], level_next[4:0]};
      end
    end
  end

  // ==========================================================================
  // Stage 4: integrator sums
  // ==========================================================================
  logic [UPDATE_BITS-1:0] sums [NS_ORDER];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < NS_ORDER; i++) begin
        sums[i] <= '0;
      end
    end else if (clear) begin
      for (int i = 0; i < NS_ORDER; i++) begin
        sums[i] <= '0;
      end
    end else if (step4) begin
      sums[0][FRACTION-1:0]           <= first_sum[FRACTION-1:0];
      sums[0][UPDATE_BITS-1:FRACTION] <= first_sum[UPDATE_BITS-1:FRACTION] - (UPDATE_BITS - FRACTION)'(level);
      for (int i = 1; i < NS_ORDER; i++) begin
        sums[i] <= state_upd[i] + (state_upd[i-1] >>> stage_shift(i));
      end
    end
  end

  for (genvar i = 0; i < NS_ORDER; i++) begin : g_update
    assign update[i] = sums[i];
  end

  // ==========================================================================
  // Stage 5: clamps and overload detector
  // ==========================================================================
  localparam int COUNT_BITS = $clog2(OVERLOAD_COUNT + 1);

  logic [COUNT_BITS-1:0] overload_run;
  logic                  any_hit;
  logic                  event_now;

  always_comb begin
    any_hit = 1'b0;
    for (int i = 0; i < NS_ORDER; i++) begin
      any_hit = any_hit | hit[i];
    end
  end

  assign event_now = saturated | any_hit;
  assign trip = event_now & (overload_run == COUNT_BITS'(OVERLOAD_COUNT - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overload_run <= '0;
      overload     <= 1'b0;
    end else if (clear) begin
      overload_run <= '0;
      overload     <= 1'b0;
    end else if (step5) begin
      if (trip) begin
        overload_run <= '0;
        overload     <= 1'b1;
      end else if (event_now) begin
        overload_run <= overload_run + COUNT_BITS'(1);
      end else begin
        overload_run <= '0;
      end
    end
  end

endmodule
