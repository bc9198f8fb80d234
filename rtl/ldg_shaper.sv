// ============================================================================
// ldg_shaper.sv
// Four-channel noise shaper on one shared pipeline
// ============================================================================

module ldg_shaper
  import ldg_pkg::NS_ORDER;
  import ldg_pkg::CHANNELS;
  import ldg_pkg::MUTE_CODE;
  import ldg_coef_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_mode,
  input  logic                                    run_early,
  input  logic                                    clear_early,
  input  logic [9:0]                              cyc_early,
  input  logic [CHANNELS-1:0][SHAPER_IN_BITS-1:0] in_sample,
  input  logic [CHANNELS-1:0]                     overload_test,
  output logic [CHANNELS-1:0][5:0]                code,
  output logic [CHANNELS-1:0]                     overload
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

  // bits of integrator sum i > 0, state i plus state i - 1 shifted
  function automatic int sum_width(input int state);
    int wider;
    wider = clamp_bits(state);
    if (clamp_bits(state - 1) - stage_shift(state) > wider) begin
      wider = clamp_bits(state - 1) - stage_shift(state);
    end
    return wider + 2;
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
  (* keep *)
  logic [4:0] phase_hot;
  logic [5:0] residue_sum;
  logic [2:0] cyc_phase;

  (* keep *)
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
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
    if (rst_local_n && run) begin
      assert (phase_hot[cyc_phase])
      else $error("DAC phase out of step with cyc");
    end
  end

  // ==========================================================================
  // Channel slots
  // ==========================================================================
  // The read step, stage 3 and stage 5 serve channel c in DAC phase
  // (slot + c) modulo 5 and are idle in the fifth phase. The other steps
  // follow one cycle apart without a select. Shared pipeline registers load
  // in idle phases too, because no channel register is written from them.
  localparam int READ_SLOT     = 1;
  localparam int QUANTIZE_SLOT = 0;
  localparam int WRITE_SLOT    = 2;

  logic [CHANNELS-1:0] slot_select  [5];
  logic [1:0]          slot_channel [5];

  for (genvar k = 0; k < 5; k++) begin : g_slot
    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
      assign slot_select[k][c] = phase_hot[(k + c) % 5];
    end

    assign slot_channel[k] = {slot_select[k][2] | slot_select[k][3], slot_select[k][1] | slot_select[k][3]};
  end

  // ==========================================================================
  // States
  // ==========================================================================
  // The states of the four channels circulate through a queue of four
  // registers that moves every cycle. Stage 5 writes position 0, stage 1 of
  // the same channel reads it in the next cycle and stage 4 reads position 3
  // three cycles later. The entry written in the idle slot is never used.
  localparam int QUEUE_DEPTH = 4;

  logic signed [SUM_BITS-1:0]    sum_state    [NS_ORDER];
  logic signed [SUM_BITS-1:0]    first_held;
  logic signed [UPDATE_BITS-1:0] update_state [NS_ORDER];
  logic signed [UPDATE_BITS-1:0] update       [NS_ORDER];
  logic signed [UPDATE_BITS-1:0] clamped      [NS_ORDER];
  logic                          hit          [NS_ORDER];
  logic                          trip;

  for (genvar i = 0; i < NS_ORDER; i++) begin : g_state
    localparam int BITS = clamp_bits(i) + 1;

    logic signed [BITS-1:0] queue [QUEUE_DEPTH];
    logic                   above;
    logic                   below;

    always_ff @(posedge clk or negedge rst_local_n) begin
      if (!rst_local_n) begin
        for (int p = 0; p < QUEUE_DEPTH; p++) begin
          queue[p] <= '0;
        end
      end else if (clear) begin
        for (int p = 0; p < QUEUE_DEPTH; p++) begin
          queue[p] <= '0;
        end
      end else if (run) begin
        if (trip) begin
          queue[0] <= '0;
        end else begin
          queue[0] <= clamped[i][BITS-1:0];
        end
        for (int p = 1; p < QUEUE_DEPTH; p++) begin
          queue[p] <= queue[p-1];
        end
      end
    end

    assign sum_state[i] = SUM_BITS'(queue[0]);

    // queue[1] holds the first state of the previous cycle, which stage 2 adds
    if (i == 0) begin : g_first_held
      assign first_held = SUM_BITS'(queue[1]);
    end
    assign update_state[i] = UPDATE_BITS'(queue[QUEUE_DEPTH-1]);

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
  logic [U_LOW_BITS:0]              in_low;
  logic [U_BITS-2:U_LOW_BITS]       in_high_sum;
  logic [U_BITS-2:U_LOW_BITS]       in_high_carry;
  logic                             in_test;
  logic signed [U_BITS-1:0]         u;

  // The read select is a copy of the phase register. Both carry the keep
  // attribute, so synthesis leaves the copy apart and the channel mux needs
  // no decode and no fanout from phase_hot.
  (* keep *)
  logic [CHANNELS-1:0] read_hot;

  (* keep *)
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      read_hot <= '0;
    end else if (clear) begin
      read_hot <= '0;
    end else if (run) begin
      for (int c = 0; c < CHANNELS; c++) begin
        read_hot[c] <= phase_hot[(READ_SLOT + c + 4) % 5];
      end
    end
  end

  always_comb begin
    sample_in = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      sample_in = sample_in | ({SHAPER_IN_BITS{read_hot[c]}} & in_sample[c]);
    end
  end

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

  logic [U_BITS-1:0]        in_sum;
  logic [U_BITS-1:0]        in_carry;
  logic signed [U_BITS-1:0] u_scaled;
  logic signed [U_BITS-1:0] u_next;

  assign in_sum = in_rows[IN_LEVELS][0];
  assign in_carry = in_rows[IN_LEVELS][1];

  // The input rows leave the top bit of the sum row equal to the one below
  // it and the top bit of the carry row at zero, so neither is registered.
  always_ff @(posedge clk) begin
    if (rst_local_n && run) begin
      assert ((in_sum[U_BITS-1] == in_sum[U_BITS-2]) && !in_carry[U_BITS-1])
      else $error("input carry-save rows wider than their registers");
    end
  end

  assign u_scaled[U_BITS-1:U_LOW_BITS] = {in_high_sum[U_BITS-2], in_high_sum} + {1'b0, in_high_carry}
                                       + (U_BITS - U_LOW_BITS)'(in_low[U_LOW_BITS]);
  assign u_scaled[U_LOW_BITS-1:0] = in_low[U_LOW_BITS-1:0];

  // The test input doubles the gain, so a full-scale input leaves the stable
  // range and the overload detector can be exercised from the host.
  assign u_next = in_test ? (u_scaled <<< 1) : u_scaled;

  // read slot: carry-save rows and low half; scale slot: high half
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      in_low        <= '0;
      in_high_sum   <= '0;
      in_high_carry <= '0;
      in_test       <= 1'b0;
      u             <= '0;
    end else if (clear) begin
      in_low        <= '0;
      in_high_sum   <= '0;
      in_high_carry <= '0;
      in_test       <= 1'b0;
      u             <= '0;
    end else if (run) begin
      in_low        <= (U_LOW_BITS + 1)'(in_sum[U_LOW_BITS-1:0]) + (U_LOW_BITS + 1)'(in_carry[U_LOW_BITS-1:0]);
      in_high_sum   <= in_sum[U_BITS-2:U_LOW_BITS];
      in_high_carry <= in_carry[U_BITS-2:U_LOW_BITS];
      in_test       <= |(overload_test & read_hot);
      u             <= u_next;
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

      assign shifted = sum_state[i] >>> SHIFT;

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

  logic [SUM_BITS-1:2]             sum_row;
  logic [SUM_BITS-1:2]             carry_row;
  logic [FRACTION:0]               first_low;
  logic signed [U_BITS-FRACTION-1:0] first_high_b;
  logic signed [UPDATE_BITS-1:0]     first_ext;
  logic signed [UPDATE_BITS-1:0]     u_ext;

  // The carry row's two low bits are always zero, so the two low bits of the
  // sum row can never carry into the high half. Neither pair is registered.
  always_ff @(posedge clk) begin
    if (rst_local_n && run) begin
      assert (tree[LEVELS][1][1:0] == 2'b00)
      else $error("carry row of the state sum has low bits set");
    end
  end

  assign first_ext = UPDATE_BITS'(sum_state[0]);
  assign u_ext = UPDATE_BITS'(u);

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      sum_row      <= '0;
      carry_row    <= '0;
      first_low    <= '0;
      first_high_b <= '0;
    end else if (clear) begin
      sum_row      <= '0;
      carry_row    <= '0;
      first_low    <= '0;
      first_high_b <= '0;
    end else if (run) begin
      sum_row      <= tree[LEVELS][0][SUM_BITS-1:2];
      carry_row    <= tree[LEVELS][1][SUM_BITS-1:2];
      first_low    <= (FRACTION + 1)'(first_ext[FRACTION-1:0]) + (FRACTION + 1)'(u_ext[FRACTION-1:0]);
      first_high_b <= u[U_BITS-1:FRACTION];
    end
  end

  // ==========================================================================
  // Stage 2: carry-propagate addition
  // ==========================================================================
  logic [FRACTION:2]           low_sum;
  logic [HIGH_BITS-1:0]        high_plain;
  logic [HIGH_BITS-1:0]        high_carried;
  logic signed [HIGH_BITS-1:0] level_wide;
  logic [UPDATE_BITS-1:0]      first_sum;
  logic signed [UPDATE_BITS-1:0] first_held_ext;
  logic signed [UPDATE_BITS-1:0] first_high_b_ext;

  // The high half of the first state is taken from the state queue and the
  // input's sign is extended here, so that no register repeats another.
  assign first_held_ext   = UPDATE_BITS'(first_held);
  assign first_high_b_ext = UPDATE_BITS'(first_high_b);

  // low half resolves only the carry; both high sums are ready for it
  assign low_sum = (FRACTION - 1)'(sum_row[FRACTION-1:2]) + (FRACTION - 1)'(carry_row[FRACTION-1:2]);
  assign high_plain = sum_row[SUM_BITS-1:FRACTION] + carry_row[SUM_BITS-1:FRACTION];
  assign high_carried = sum_row[SUM_BITS-1:FRACTION] + carry_row[SUM_BITS-1:FRACTION] + HIGH_BITS'(1);

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      level_wide <= '0;
      first_sum  <= '0;
    end else if (clear) begin
      level_wide <= '0;
      first_sum  <= '0;
    end else if (run) begin
      if (low_sum[FRACTION]) begin
        level_wide <= high_carried;
      end else begin
        level_wide <= high_plain;
      end
      first_sum[FRACTION-1:0]           <= first_low[FRACTION-1:0];
      first_sum[UPDATE_BITS-1:FRACTION] <= first_held_ext[UPDATE_BITS-1:FRACTION]
                                         + first_high_b_ext[UPDATE_BITS-FRACTION-1:0]
                                         + (UPDATE_BITS - FRACTION)'(first_low[FRACTION]);
    end
  end

  // ==========================================================================
  // Stage 3: quantizer and code registers
  // ==========================================================================
  logic                   level_high;
  logic                   level_low;
  logic signed [5:0]      level_next;
  logic signed [5:0]      level;
  logic                   saturated;
  logic [UPDATE_BITS-1:0] first_hold;
  logic [CHANNELS-1:0]    overload_state;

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

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      level      <= '0;
      saturated  <= 1'b0;
      first_hold <= '0;
    end else if (clear) begin
      level      <= '0;
      saturated  <= 1'b0;
      first_hold <= '0;
    end else if (run) begin
      level      <= level_next;
      saturated  <= level_high | level_low;
      first_hold <= first_sum;
    end
  end

  // Channel c loads its code in cycle 5j + c, so every code is held through
  // the common launch edge at the end of cycle 5j + 4.
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      code <= {CHANNELS{MUTE_CODE}};
    end else if (clear) begin
      code <= {CHANNELS{MUTE_CODE}};
    end else if (run) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (slot_select[QUANTIZE_SLOT][c]) begin
          if (overload_state[c]) begin
            code[c] <= MUTE_CODE;
          end else begin
            code[c] <= {~level_next[5], level_next[4:0]};
          end
        end
      end
    end
  end

  // ==========================================================================
  // Stage 4: integrator sums
  // ==========================================================================
  logic [UPDATE_BITS-1:0] first_update;
  logic                   saturated_hold;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      saturated_hold <= 1'b0;
      first_update   <= '0;
    end else if (clear) begin
      saturated_hold <= 1'b0;
      first_update   <= '0;
    end else if (run) begin
      saturated_hold                       <= saturated;
      first_update[FRACTION-1:0]           <= first_hold[FRACTION-1:0];
      first_update[UPDATE_BITS-1:FRACTION] <= first_hold[UPDATE_BITS-1:FRACTION] - (UPDATE_BITS - FRACTION)'(level);
    end
  end

  assign update[0] = first_update;

  // Each later sum adds two clamped states, so it is held at its own width
  // and sign-extended. Wider registers would only repeat the sign bit.
  for (genvar i = 1; i < NS_ORDER; i++) begin : g_update
    localparam int WIDTH = sum_width(i);

    logic signed [WIDTH-1:0] sum;

    always_ff @(posedge clk or negedge rst_local_n) begin
      if (!rst_local_n) begin
        sum <= '0;
      end else if (clear) begin
        sum <= '0;
      end else if (run) begin
        sum <= WIDTH'(update_state[i]) + WIDTH'(update_state[i-1] >>> stage_shift(i));
      end
    end

    assign update[i] = UPDATE_BITS'(sum);
  end

  // ==========================================================================
  // Stage 5: clamps and overload detector
  // ==========================================================================
  localparam int COUNT_BITS = $clog2(OVERLOAD_COUNT + 1);

  logic [COUNT_BITS-1:0] overload_run [CHANNELS];
  logic [COUNT_BITS-1:0] run_length;
  logic                  any_hit;
  logic                  event_now;

  always_comb begin
    any_hit = 1'b0;
    for (int i = 0; i < NS_ORDER; i++) begin
      any_hit = any_hit | hit[i];
    end
  end

  assign run_length = overload_run[slot_channel[WRITE_SLOT]];
  assign event_now = saturated_hold | any_hit;
  assign trip = event_now & (run_length == COUNT_BITS'(OVERLOAD_COUNT - 1));

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      overload_state <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        overload_run[c] <= '0;
      end
    end else if (clear) begin
      overload_state <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        overload_run[c] <= '0;
      end
    end else if (run) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (slot_select[WRITE_SLOT][c]) begin
          if (trip) begin
            overload_run[c]   <= '0;
            overload_state[c] <= 1'b1;
          end else if (event_now) begin
            overload_run[c] <= run_length + COUNT_BITS'(1);
          end else begin
            overload_run[c] <= '0;
          end
        end
      end
    end
  end

  // The overload outputs change only at the end of phase 0, where channel 3
  // writes, so every channel reports a trip in the same cycle of its code
  // period as a shaper that writes all its states in phase 0.
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      overload <= '0;
    end else if (clear) begin
      overload <= '0;
    end else if (run && phase_hot[0]) begin
      for (int c = 0; c < CHANNELS; c++) begin
        overload[c] <= overload_state[c] | (slot_select[WRITE_SLOT][c] & trip);
      end
    end
  end

endmodule
