// ============================================================================
// ldg_corr.sv
// Hann-weighted I/Q correlator for 4 channels x 9 tones
// ============================================================================

module ldg_corr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        run_early,
  input  logic        clear_early,
  input  logic [9:0]  cyc_early,

  input  logic        slot_valid,
  input  logic [1:0]  slot_chan,
  input  logic [23:0] slot_data,
  input  logic [2:0]  window_log2,

  output logic        sine_req,
  output logic [7:0]  sine_addr,
  input  logic        sine_gnt,
  input  logic [63:0] sine_rdata,

  output logic        param_req,
  output logic [5:0]  param_addr,
  input  logic        param_gnt,
  input  logic [63:0] param_rdata,

  output logic        state_req,
  output logic [5:0]  state_addr,
  input  logic        state_gnt,
  input  logic [63:0] state_rdata,

  output logic        acc_req,
  output logic        acc_we,
  output logic [7:0]  acc_addr,
  output logic [47:0] acc_wdata,
  output logic [47:0] acc_wmask,
  input  logic        acc_gnt,
  input  logic [47:0] acc_rdata,

  output logic        end_valid,
  output logic [1:0]  end_chan,
  output logic        end_bank,
  output logic [15:0] end_age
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

  localparam logic [9:0]  LAST_CYCLE    = 10'd639;
  localparam logic [31:0] SLOT_SPACING  = 32'd160 << 16;
  localparam logic [35:0] NOMINAL_FRAME = 36'd640 << 24;
  localparam logic [31:0] TRACK_LIMIT   = 32'd64 << 16;
  localparam logic [3:0]  PREP_FETCH    = 4'd1;
  localparam logic [3:0]  PREP_OFFSET   = 4'd10;
  localparam logic [3:0]  PREP_DONE     = 4'd13;
  localparam int          PIPE          = 14;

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
  function automatic logic [95:0] digit_product(input logic [27:0] wide, input logic [11:0] digit,
                                                input logic [47:0] sum_in, input logic [47:0] carry_in,
                                                input logic bit_in);
    logic [47:0] row [15];
    logic [95:0] t [13];
    for (int i = 0; i < 12; i++) begin
      row[i] = digit[i] ? (48'(wide) << i) : 48'd0;
    end
    row[12] = sum_in;
    row[13] = carry_in;
    row[14] = 48'(bit_in);
    t[0]  = csa(row[0], row[1], row[2]);
    t[1]  = csa(row[3], row[4], row[5]);
    t[2]  = csa(row[6], row[7], row[8]);
    t[3]  = csa(row[9], row[10], row[11]);
    t[4]  = csa(row[12], row[13], row[14]);
    t[5]  = csa(t[0][47:0], t[0][95:48], t[1][47:0]);
    t[6]  = csa(t[1][95:48], t[2][47:0], t[2][95:48]);
    t[7]  = csa(t[3][47:0], t[3][95:48], t[4][47:0]);
    t[8]  = csa(t[5][47:0], t[5][95:48], t[6][47:0]);
    t[9]  = csa(t[6][95:48], t[7][47:0], t[7][95:48]);
    t[10] = csa(t[8][47:0], t[8][95:48], t[9][47:0]);
    t[11] = csa(t[10][47:0], t[10][95:48], t[9][95:48]);
    t[12] = csa(t[11][47:0], t[11][95:48], t[4][95:48]);
    return t[12];
  endfunction

  // carry into bit 12 of a sum and carry pair, from their bits 11 to 0
  // (the shared multiplier's 12-bit digits)
  function automatic logic low_carry(input logic [11:0] sum, input logic [11:0] carry);
    logic [12:0] total;
    total = {1'b0, sum} + {1'b0, carry};
    return total[12];
  endfunction

  // carry into bit 8 of a sum and carry pair, from their bits 7 to 2
  // (the lookup multipliers' 8-bit digits)
  function automatic logic low_carry8(input logic [7:2] sum, input logic [7:2] carry);
    logic [6:0] total;
    total = {1'b0, sum} + {1'b0, carry};
    return total[6];
  endfunction

  // --------------------------------------------------------------------------
  // Run cycle count, the time base of the frame tracker
  // --------------------------------------------------------------------------
  logic [15:0] now;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      now <= '0;
    end else if (clear) begin
      now <= '0;
    end else if (run) begin
      now <= now + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Job context, one slot at a time
  // --------------------------------------------------------------------------
  logic        job_busy;
  logic [1:0]  job_chan;
  logic [23:0] job_magnitude;
  logic        job_negative;
  logic [9:0]  job_cyc;
  logic [15:0] job_now;
  logic [15:0] job_age;
  logic [1:0]  job_wraps;
  logic [5:0]  job_base;
  logic        job_finish;
  logic        job_start;

  assign job_start = run & slot_valid & ~job_busy;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      job_busy  <= 1'b0;
      job_age   <= '0;
      job_wraps <= '0;
    end else if (clear) begin
      job_busy  <= 1'b0;
      job_age   <= '0;
      job_wraps <= '0;
    end else if (run) begin
      if (job_start) begin
        job_busy  <= 1'b1;
        job_age   <= 16'd1;
        job_wraps <= {1'b0, cyc == LAST_CYCLE};
      end else begin
        if (job_finish) begin
          job_busy <= 1'b0;
        end
        if (job_age != 16'hFFFF) begin
          job_age <= job_age + 16'd1;
        end
        if (job_busy & (cyc == LAST_CYCLE)) begin
          job_wraps <= job_wraps + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      job_chan      <= '0;
      job_magnitude <= '0;
      job_negative  <= 1'b0;
      job_cyc       <= '0;
      job_now       <= '0;
    end else if (job_start) begin
      job_chan      <= slot_chan;
      job_magnitude <= slot_data[23] ? 24'(-slot_data) : slot_data;
      job_negative  <= slot_data[23];
      job_cyc       <= cyc;
      job_now       <= now;
    end
  end

  // Nine tones per channel, and 9 x chan needs no adder for chan below 4
  assign job_base = {1'b0, job_chan, 1'b0, job_chan};

  // --------------------------------------------------------------------------
  // Preparation: frame tracker and elapsed fraction on one adder
  // --------------------------------------------------------------------------
  logic [3:0]         prep_step;
  logic               track_locked;
  logic [31:0]        track_estimate;
  logic [35:0]        track_frame;
  logic [31:0]        work_a;
  logic [31:0]        work_b;
  logic               frame_carry;
  logic               reset_taken;
  logic [18:0]        fraction_magnitude;
  logic               fraction_negative;
  logic [31:0]        observed;
  logic               track_reset;
  logic [35:0]        frame_step;
  logic [31:0]        alu_a;
  logic [31:0]        alu_b;
  logic               alu_carry;
  logic [31:0]        alu_sum;

  assign observed    = {job_now, 16'd0};
  assign track_reset = ~track_locked | ($signed(work_b) > $signed(TRACK_LIMIT)) | ($signed(work_b) < -$signed(TRACK_LIMIT));
  assign frame_step  = 36'($signed(work_b) >>> 10);

  // Operands are registered one step ahead, so each step is one adder.
  // Where a step takes the previous step's result, the operand is formed
  // from alu_sum in the cycle that writes it.
  logic [12:1] step;
  logic [31:0] next_a;
  logic [31:0] next_b;
  logic        next_carry;
  logic [19:0] sum_time256;
  logic [21:0] sum_time_x3;
  logic [25:0] sum_time_x51;

  assign sum_time256  = alu_sum[19:0];
  assign sum_time_x3  = alu_sum[21:0];
  assign sum_time_x51 = alu_sum[25:0];

  always_comb begin
    next_a     = '0;
    next_b     = '0;
    next_carry = 1'b0;
    if (job_start) begin
      next_a = track_estimate;
      next_b = {4'd0, track_frame[35:8]};
    end
    if (step[1]) begin
      next_a     = observed;
      next_b     = ~alu_sum;
      next_carry = 1'b1;
    end
    if (step[2]) begin
      next_a = work_a;
      next_b = 32'($signed(alu_sum) >>> 8);
    end
    if (step[3]) begin
      next_a = {14'd0, track_frame[17:0]};
      next_b = {14'd0, frame_step[17:0]};
    end
    if (step[4]) begin
      next_a     = {14'd0, track_frame[35:18]};
      next_b     = {14'd0, frame_step[35:18]};
      next_carry = (job_chan == 2'd0) ? alu_sum[18] : frame_carry;
    end
    if (step[5]) begin
      next_a = track_estimate;
      next_b = SLOT_SPACING * 32'(job_chan);
    end
    if (step[6]) begin
      next_a     = alu_sum;
      next_b     = ~observed;
      next_carry = 1'b1;
    end
    if (step[7]) begin
      next_a = {14'd0, job_cyc, 8'd0};
      next_b = 32'($signed(alu_sum) >>> 8);
    end
    if (step[8]) begin
      next_a = 32'($signed(sum_time256));
      next_b = 32'($signed(sum_time256)) << 1;
    end
    if (step[9]) begin
      next_a = 32'($signed(sum_time_x3));
      next_b = 32'($signed(sum_time_x3)) << 4;
    end
    if (step[10]) begin
      next_a = 32'($signed(sum_time_x51));
      next_b = 32'($signed(sum_time_x51) >>> 8);
    end
    if (step[11]) begin
      next_a     = {13'd0, alu_sum[25:7]} ^ {32{alu_sum[25]}};
      next_carry = alu_sum[25];
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      alu_a     <= '0;
      alu_b     <= '0;
      alu_carry <= 1'b0;
    end else if (clear) begin
      alu_a     <= '0;
      alu_b     <= '0;
      alu_carry <= 1'b0;
    end else if (run) begin
      alu_a     <= next_a;
      alu_b     <= next_b;
      alu_carry <= next_carry;
    end
  end

  // carry select on the upper half to keep the step within one cycle
  logic [16:0] alu_low;
  logic [15:0] alu_high_zero;
  logic [15:0] alu_high_one;

  assign alu_low       = {1'b0, alu_a[15:0]} + {1'b0, alu_b[15:0]} + {16'd0, alu_carry};
  assign alu_high_zero = alu_a[31:16] + alu_b[31:16];
  assign alu_high_one  = alu_a[31:16] + alu_b[31:16] + 16'd1;
  assign alu_sum       = {alu_low[16] ? alu_high_one : alu_high_zero, alu_low[15:0]};

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      prep_step          <= '0;
      step               <= '0;
      track_locked       <= 1'b0;
      track_estimate     <= '0;
      track_frame        <= NOMINAL_FRAME;
      work_a             <= '0;
      work_b             <= '0;
      frame_carry        <= 1'b0;
      reset_taken        <= 1'b0;
      fraction_magnitude <= '0;
      fraction_negative  <= 1'b0;
    end else if (clear) begin
      prep_step          <= '0;
      step               <= '0;
      track_locked       <= 1'b0;
      track_estimate     <= '0;
      track_frame        <= NOMINAL_FRAME;
      work_a             <= '0;
      work_b             <= '0;
      frame_carry        <= 1'b0;
      reset_taken        <= 1'b0;
      fraction_magnitude <= '0;
      fraction_negative  <= 1'b0;
    end else if (run) begin
      if (job_start) begin
        prep_step <= 4'd1;
      end else if (job_busy & (prep_step != PREP_DONE)) begin
        prep_step <= prep_step + 4'd1;
      end else if (~job_busy) begin
        prep_step <= '0;
      end
      step <= {step[11:1], job_start};

      case (prep_step)
        4'd1: begin
          work_a <= alu_sum;
        end
        4'd2: begin
          work_b <= alu_sum;
        end
        4'd3: begin
          if (job_chan == 2'd0) begin
            track_locked   <= 1'b1;
            track_estimate <= track_reset ? observed : alu_sum;
            reset_taken    <= track_reset;
          end
        end
        4'd4: begin
          if (job_chan == 2'd0) begin
            frame_carry <= alu_sum[18];
            if (~reset_taken) begin
              track_frame[17:0] <= alu_sum[17:0];
            end
          end
        end
        4'd5: begin
          if (job_chan == 2'd0) begin
            track_frame[35:18] <= reset_taken ? NOMINAL_FRAME[35:18] : alu_sum[17:0];
            if (reset_taken) begin
              track_frame[17:0] <= NOMINAL_FRAME[17:0];
            end
          end
        end
        4'd6: begin
          work_a <= alu_sum;
        end
        4'd7: begin
          work_b <= alu_sum;
        end
        4'd8, 4'd9, 4'd10: begin
          work_a <= alu_sum;
        end
        4'd11: begin
          fraction_magnitude <= alu_sum[25:7];
          fraction_negative  <= alu_sum[25];
        end
        4'd12: begin
          fraction_magnitude <= alu_sum[18:0];
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Fetch: increment, phase and loop offset of each tone
  // --------------------------------------------------------------------------
  logic       fetch_active;
  logic       fetch_offset;
  logic [3:0] fetch_k;
  logic       param_done;
  logic       phase_done;
  logic [5:0] fetch_tone;
  logic [7:0] writeback_cycle;
  logic       written_back;
  logic       fetch_start;

  assign fetch_tone      = job_base + {2'b00, fetch_k};
  assign writeback_cycle = {fetch_tone, 2'b00} + 8'd5;
  assign written_back    = cyc > {2'b00, writeback_cycle};
  assign fetch_start     = run & job_busy & (prep_step == PREP_FETCH);

  assign param_req  = run & fetch_active & ~fetch_offset & ~param_done;
  assign param_addr = fetch_tone;
  // The first offset read waits for the fraction, which the multiplier
  // needs two cycles after the offset returns.
  assign state_req  = run & fetch_active & (fetch_offset ? (prep_step >= PREP_OFFSET) : ~phase_done);
  assign state_addr = fetch_offset ? (6'd36 + {2'b00, fetch_k}) : fetch_tone;

  // return tracking, data two cycles after the grant
  logic       param_return1;
  logic       param_return2;
  logic       state_return1;
  logic       state_return2;
  logic       state_offset1;
  logic       state_offset2;
  logic [1:0] state_count1;
  logic [1:0] state_count2;
  logic [3:0] state_k1;
  logic [3:0] state_k2;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      fetch_active  <= 1'b0;
      fetch_offset  <= 1'b0;
      fetch_k       <= '0;
      param_done    <= 1'b0;
      phase_done    <= 1'b0;
      param_return1 <= 1'b0;
      param_return2 <= 1'b0;
      state_return1 <= 1'b0;
      state_return2 <= 1'b0;
      state_offset1 <= 1'b0;
      state_offset2 <= 1'b0;
      state_count1  <= '0;
      state_count2  <= '0;
      state_k1      <= '0;
      state_k2      <= '0;
    end else if (clear) begin
      fetch_active  <= 1'b0;
      fetch_offset  <= 1'b0;
      fetch_k       <= '0;
      param_done    <= 1'b0;
      phase_done    <= 1'b0;
      param_return1 <= 1'b0;
      param_return2 <= 1'b0;
      state_return1 <= 1'b0;
      state_return2 <= 1'b0;
      state_offset1 <= 1'b0;
      state_offset2 <= 1'b0;
      state_count1  <= '0;
      state_count2  <= '0;
      state_k1      <= '0;
      state_k2      <= '0;
    end else if (run) begin
      param_return1 <= param_req & param_gnt;
      param_return2 <= param_return1;
      state_return1 <= state_req & state_gnt;
      state_return2 <= state_return1;
      state_offset1 <= fetch_offset;
      state_offset2 <= state_offset1;
      state_count1  <= job_wraps + {1'b0, written_back};
      state_count2  <= state_count1;
      state_k1      <= fetch_k;
      state_k2      <= state_k1;

      if (fetch_start) begin
        fetch_active <= 1'b1;
        fetch_offset <= 1'b0;
        fetch_k      <= '0;
        param_done   <= 1'b0;
        phase_done   <= 1'b0;
      end else if (fetch_active & fetch_offset) begin
        if (state_gnt) begin
          fetch_offset <= 1'b0;
          param_done   <= 1'b0;
          phase_done   <= 1'b0;
          if (fetch_k == 4'd8) begin
            fetch_active <= 1'b0;
          end else begin
            fetch_k <= fetch_k + 4'd1;
          end
        end
      end else if (fetch_active) begin
        if (param_req & param_gnt) begin
          param_done <= 1'b1;
        end
        if (state_req & state_gnt) begin
          phase_done <= 1'b1;
        end
        if ((param_done | param_gnt) & (phase_done | state_gnt)) begin
          fetch_offset <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reference phase: period-start phase plus increment times fraction
  // --------------------------------------------------------------------------
  // One tone enters every second cycle at most, because its offset read
  // follows its phase read, so every stage below holds for two cycles.
  logic [47:0] gather_increment;
  logic [47:0] gather_phase;
  logic [1:0]  gather_count;
  logic [15:0] offset_field;
  logic        fetch_done;
  logic [6:0]  reference_pulse;

  assign fetch_done = run & state_return2 & state_offset2;

  always_comb begin
    case (job_chan)
      2'd0:    offset_field = state_rdata[15:0];
      2'd1:    offset_field = state_rdata[31:16];
      2'd2:    offset_field = state_rdata[47:32];
      default: offset_field = state_rdata[63:48];
    endcase
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      gather_increment <= '0;
      gather_phase     <= '0;
      gather_count     <= '0;
    end else if (run) begin
      if (param_return2) begin
        gather_increment <= param_rdata[47:0];
      end
      if (state_return2 & ~state_offset2) begin
        gather_phase <= state_rdata[47:0];
        gather_count <= state_count2;
      end
    end
  end

  logic [48:0] subtrahend;
  logic [24:0] start_low;

  assign subtrahend = (gather_count == 2'd2) ? {gather_increment, 1'b0} : ((gather_count == 2'd1) ? {1'b0, gather_increment} : 49'd0);
  assign start_low  = {1'b0, gather_phase[23:0]} - {1'b0, subtrahend[23:0]};

  typedef struct packed {
    logic [31:0] start;
    logic [15:0] offset;
    logic [3:0]  k;
  } reference_t;

  logic [7:0]  c1_low;
  logic        c1_borrow;
  logic        c2_borrow;
  logic [23:0] c1_phase_high;
  logic [23:0] c1_subtrahend_high;
  logic [23:0] c1_increment_high;
  logic [15:0] c1_offset;
  logic [3:0]  c1_k;
  reference_t  c2;
  reference_t  c3;
  reference_t  c4;
  logic [47:0] product;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      reference_pulse <= '0;
    end else if (clear) begin
      reference_pulse <= '0;
    end else if (run) begin
      reference_pulse <= {reference_pulse[5:0], fetch_done};
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      c1_low             <= '0;
      c1_borrow          <= 1'b0;
      c1_phase_high      <= '0;
      c1_subtrahend_high <= '0;
      c1_increment_high  <= '0;
      c1_offset          <= '0;
      c1_k               <= '0;
      c2_borrow          <= 1'b0;
      c2                 <= '0;
      c3                 <= '0;
      c4                 <= '0;
    end else begin
      if (fetch_done) begin
        c1_low             <= start_low[23:16];
        c1_borrow          <= start_low[24];
        c1_phase_high      <= gather_phase[47:24];
        c1_subtrahend_high <= subtrahend[47:24];
        c1_increment_high  <= gather_increment[47:24];
        c1_offset          <= offset_field;
        c1_k               <= state_k2;
      end
      // The upper 24 bits of the start phase are taken in two halves, one
      // in each cycle of the stage.
      if (reference_pulse[0]) begin
        {c2_borrow, c2.start[19:8]} <= {1'b0, c1_phase_high[11:0]} - {1'b0, c1_subtrahend_high[11:0]} - {12'd0, c1_borrow};
        c2.start[7:0]               <= c1_low;
        c2.offset                   <= c1_offset;
        c2.k                        <= c1_k;
      end
      if (reference_pulse[1]) begin
        c2.start[31:20] <= c1_phase_high[23:12] - c1_subtrahend_high[23:12] - {11'd0, c2_borrow};
      end
      if (reference_pulse[2]) begin
        c3 <= c2;
      end
      if (reference_pulse[4]) begin
        c4.start  <= c3.start + product[39:8];
        c4.offset <= c3.offset;
        c4.k      <= c3.k;
      end
    end
  end

  // reference file, upper 26 bits of each tone's reference phase. The
  // fundamental register already holds the low ten bits of reference 0, so
  // reference_low starts at tone 1.
  logic [15:0] reference_high [9];
  logic [9:0]  reference_low  [8];
  logic [3:0]  low_write;

  assign low_write = c4.k - 4'd1;
  logic [8:0]  reference_valid;
  logic [31:0] fundamental;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      reference_valid <= '0;
      fundamental     <= '0;
      for (int k = 0; k < 9; k++) begin
        reference_high[k] <= '0;
      end
      for (int k = 0; k < 8; k++) begin
        reference_low[k] <= '0;
      end
    end else if (clear) begin
      reference_valid <= '0;
    end else if (run) begin
      if (fetch_start) begin
        reference_valid <= '0;
      end else if (reference_pulse[5]) begin
        reference_high[c4.k]  <= c4.start[31:16] + c4.offset;
        reference_valid[c4.k] <= 1'b1;
        if (c4.k == 4'd0) begin
          fundamental <= c4.start;
        end else begin
          reference_low[low_write[2:0]] <= c4.start[15:6];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window rule and sequencing of the lookups
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_WINDOW,
    SEQ_DECIDE,
    SEQ_HANN,
    SEQ_SUMS,
    SEQ_DRAIN,
    SEQ_WAIT
  } seq_state_t;

  localparam logic [1:0] CH_IDLE   = 2'd0;
  localparam logic [1:0] CH_ARMED  = 2'd1;
  localparam logic [1:0] CH_ACTIVE = 2'd2;

  (* fsm_encoding = "none" *)
  seq_state_t  seq;
  logic [1:0]  chan_mode [4];
  logic [15:0] chan_previous [4];
  logic [7:0]  chan_count [4];
  logic        chan_bank;
  logic [3:0]  bank_of;
  logic [3:0]  first_of;

  logic [15:0] theta;
  logic        wrap;
  logic        window_wrap;
  logic [8:0]  count_next;
  logic        window_last;
  logic [39:0] angle_full;
  logic [7:0]  job_count;
  logic        count_write;
  logic [7:0]  count_value;

  assign theta       = fundamental[31:16];
  assign wrap        = window_wrap;
  assign count_next  = {1'b0, job_count} + {8'd0, wrap};
  assign window_last = wrap & (count_next >= (9'd1 << window_log2));
  assign angle_full  = {count_next[7:0], fundamental} >> window_log2;
  assign chan_bank   = bank_of[job_chan];

  logic        job_first;
  logic        job_last;
  logic        job_bank;
  logic [25:0] hann_angle;
  logic [4:0]  issue_count;
  logic [2:0]  issue_wait;
  logic        sums_done;
  logic        fetch_drained;

  assign fetch_drained = ~fetch_active & ~param_return1 & ~param_return2 & ~state_return1 & ~state_return2 & ~(|reference_pulse);
  assign job_finish    = (seq == SEQ_WAIT) & fetch_drained & ~fetch_start & (prep_step == PREP_DONE);

  // The job's channel count is held in a register of its own, in step with
  // chan_count[job_chan], so the decision does not start with a 4:1 mux.
  assign count_write = run & (seq == SEQ_DECIDE)
                     & ((chan_mode[job_chan] == CH_ARMED) ? wrap : (chan_mode[job_chan] != CH_IDLE));
  assign count_value = ((chan_mode[job_chan] == CH_ARMED) | window_last) ? 8'd0 : count_next[7:0];

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      job_count <= '0;
    end else if (clear) begin
      job_count <= '0;
    end else if (job_start) begin
      job_count <= (count_write & (slot_chan == job_chan)) ? count_value : chan_count[slot_chan];
    end else if (count_write) begin
      job_count <= count_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local_n) begin
      assert (job_count == chan_count[job_chan]);
    end
  end

  // lookup issue: the Hann weight, then 18 sums two cycles apart
  logic        issue_valid;
  logic        issue_hann;
  logic        issue_cosine;
  logic [25:0] issue_phase;
  logic [25:0] issue_reference;
  logic [3:0]  low_read;
  logic [3:0]  issue_k;

  assign issue_k      = issue_count[4:1];
  assign issue_hann   = (seq == SEQ_HANN);
  assign issue_valid  = issue_hann | ((seq == SEQ_SUMS) & (issue_wait == 3'd0));
  assign issue_cosine = issue_hann | issue_count[0];

  assign low_read        = issue_k - 4'd1;
  assign issue_reference = {reference_high[issue_k], (issue_k == 4'd0) ? fundamental[15:6] : reference_low[low_read[2:0]]};
  assign issue_phase     = issue_hann ? hann_angle : issue_reference;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      seq         <= SEQ_IDLE;
      bank_of     <= '0;
      first_of    <= '1;
      job_first   <= 1'b0;
      job_last    <= 1'b0;
      job_bank    <= 1'b0;
      issue_count <= '0;
      issue_wait  <= '0;
      for (int c = 0; c < 4; c++) begin
        chan_mode[c]     <= CH_IDLE;
        chan_previous[c] <= '0;
        chan_count[c]    <= '0;
      end
    end else if (clear) begin
      seq         <= SEQ_IDLE;
      bank_of     <= '0;
      first_of    <= '1;
      job_first   <= 1'b0;
      job_last    <= 1'b0;
      job_bank    <= 1'b0;
      issue_count <= '0;
      issue_wait  <= '0;
      for (int c = 0; c < 4; c++) begin
        chan_mode[c]     <= CH_IDLE;
        chan_previous[c] <= '0;
        chan_count[c]    <= '0;
      end
    end else if (run) begin
      case (seq)
        SEQ_IDLE: begin
          if (fetch_start) begin
            seq <= SEQ_WINDOW;
          end
        end

        SEQ_WINDOW: begin
          if (&reference_valid) begin
            seq <= SEQ_DECIDE;
          end
        end

        SEQ_DECIDE: begin
          begin
            chan_previous[job_chan] <= theta;
            job_first               <= first_of[job_chan];
            job_last                <= window_last;
            job_bank                <= chan_bank;
            seq                     <= SEQ_WAIT;
            if (chan_mode[job_chan] == CH_IDLE) begin
              chan_mode[job_chan] <= CH_ARMED;
            end else if (chan_mode[job_chan] == CH_ARMED) begin
              if (wrap) begin
                chan_mode[job_chan]  <= CH_ACTIVE;
                chan_count[job_chan] <= '0;
                first_of[job_chan]   <= 1'b1;
              end
            end else begin
              seq                <= SEQ_HANN;
              first_of[job_chan] <= window_last;
              if (window_last) begin
                chan_count[job_chan] <= '0;
                bank_of[job_chan]    <= ~chan_bank;
              end else begin
                chan_count[job_chan] <= count_next[7:0];
              end
            end
          end
        end

        // the weighted sample is ready for the first sum's product
        SEQ_HANN: begin
          seq         <= SEQ_SUMS;
          issue_count <= '0;
          issue_wait  <= 3'd5;
        end

        SEQ_SUMS: begin
          if (issue_wait != 3'd0) begin
            issue_wait <= issue_wait - 3'd1;
          end else if (issue_count == 5'd17) begin
            seq <= SEQ_DRAIN;
          end else begin
            issue_count <= issue_count + 5'd1;
            issue_wait  <= 3'd1;
          end
        end

        SEQ_DRAIN: begin
          if (sums_done) begin
            seq <= SEQ_WAIT;
          end
        end

        SEQ_WAIT: begin
          if (job_finish) begin
            seq <= SEQ_IDLE;
          end
        end

        default: begin
          seq <= SEQ_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      window_wrap <= 1'b0;
      hann_angle  <= '0;
    end else if (run) begin
      if (seq == SEQ_WINDOW) begin
        window_wrap <= theta < chan_previous[job_chan];
      end
      if (seq == SEQ_DECIDE) begin
        hann_angle <= angle_full[31:6];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table lookup and interpolation
  // --------------------------------------------------------------------------
  // Lookups are at least two cycles apart. Stage n below acts n cycles after
  // the table read, and every register holds for the two cycles its users
  // need. The wrapper holds the read data until the next read.
  typedef struct packed {
    logic hann;
    logic fund;
    logic negative;
  } lookup_t;

  logic [1:0]  l0_quadrant;
  logic [23:0] l0_offset;
  lookup_t     lookup_pipe [PIPE];
  logic        lookup_negative;
  logic [7:0]  lookup_index;
  logic [15:0] lookup_frac;

  assign l0_quadrant = issue_phase[25:24] + {1'b0, issue_cosine};
  assign l0_offset   = l0_quadrant[0] ? ~issue_phase[23:0] : issue_phase[23:0];

  // The valid flags stand apart and carry the keep attribute, because stages
  // 1, 3 and 4 load exactly as their copies in at_copy do and synthesis would
  // otherwise merge them into the copies.
  (* keep *)
  logic [PIPE-1:0] lookup_valid;

  (* keep *)
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      lookup_valid <= '0;
    end else if (clear) begin
      lookup_valid <= '0;
    end else if (run) begin
      lookup_valid <= {lookup_valid[PIPE-2:0], issue_valid};
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      for (int s = 0; s < PIPE; s++) begin
        lookup_pipe[s] <= '0;
      end
    end else if (clear) begin
      for (int s = 0; s < PIPE; s++) begin
        lookup_pipe[s] <= '0;
      end
    end else if (run) begin
      lookup_pipe[0].hann     <= issue_hann;
      lookup_pipe[0].fund     <= ~issue_hann & (issue_k == 4'd0);
      lookup_pipe[0].negative <= l0_quadrant[1];
      for (int s = 1; s < PIPE; s++) begin
        lookup_pipe[s] <= lookup_pipe[s-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      lookup_index <= '0;
      lookup_frac  <= '0;
    end else if (run & issue_valid) begin
      lookup_index <= l0_offset[23:16];
      lookup_frac  <= l0_offset[15:0];
    end
  end

  assign sine_req  = run & lookup_valid[0];
  assign sine_addr = lookup_index;

  // stage flags: lookup_valid[n] marks the lookup read n cycles ago
  logic at1;
  logic at2;
  logic at3;
  logic at4;
  logic at5;
  logic at6;

  assign at1 = lookup_valid[1];
  assign at2 = lookup_valid[2];
  assign at3 = lookup_valid[3];
  assign at4 = lookup_valid[4];
  assign at5 = lookup_valid[5];
  assign at6 = lookup_valid[6];

  // Each multiplier takes two copies of its stage flag, one for the digit mux
  // and one for the partial sum masks, so neither select waits on the fanout
  // of the shared pipeline bit.
  localparam int AT_COPIES = 6;

  (* keep *)
  logic [AT_COPIES-1:0] at_copy;
  logic [AT_COPIES-1:0] at_copy_next;

  assign at_copy_next = {{2{lookup_valid[3]}}, {2{lookup_valid[2]}}, {2{lookup_valid[0]}}};

  for (genvar i = 0; i < AT_COPIES; i++) begin : g_at_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_local_n) begin
      if (!rst_local_n) begin
        at_copy[i] <= 1'b0;
      end else if (clear) begin
        at_copy[i] <= 1'b0;
      end else if (run) begin
        at_copy[i] <= at_copy_next[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local_n) begin
      assert (at_copy == {{2{at4}}, {2{at3}}, {2{at1}}});
    end
  end

  // fraction square
  // The two low bits of a digit product's carry vector are always zero, so
  // the two low sum bits can never carry into bit 8. Neither pair is stored.
  logic [23:2] square_sum;
  logic [23:2] square_carry;
  logic [95:0] square_next;
  logic [15:0] frac_b;
  logic [15:0] frac_square;

  assign square_next = digit_product(28'(lookup_frac), at_copy[0] ? {4'd0, lookup_frac[15:8]} : {4'd0, lookup_frac[7:0]},
                                     at_copy[1] ? 48'(square_sum[23:8]) : 48'd0, at_copy[1] ? 48'(square_carry[23:8]) : 48'd0,
                                     at_copy[1] & low_carry8(square_sum[7:2], square_carry[7:2]));

  // slope and curvature products
  logic [29:2] slope_sum;
  logic [29:2] slope_carry;
  logic [95:0] slope_next;
  logic [21:2] curvature_sum;
  logic [21:2] curvature_carry;
  logic [95:0] curvature_next;
  logic [13:0] curvature_b;
  logic [13:0] curvature_operand;
  logic [27:0] value_b;

  assign slope_next = digit_product(28'(sine_rdata[35:14]), at_copy[2] ? {4'd0, frac_b[15:8]} : {4'd0, frac_b[7:0]},
                                    at_copy[3] ? 48'(slope_sum[29:8]) : 48'd0, at_copy[3] ? 48'(slope_carry[29:8]) : 48'd0,
                                    at_copy[3] & low_carry8(slope_sum[7:2], slope_carry[7:2]));

  assign curvature_operand = at_copy[4] ? curvature_b : sine_rdata[13:0];
  assign curvature_next    = digit_product(28'(curvature_operand),
                                           at_copy[4] ? {4'd0, frac_square[15:8]} : {4'd0, frac_square[7:0]},
                                           at_copy[5] ? 48'(curvature_sum[21:8]) : 48'd0,
                                           at_copy[5] ? 48'(curvature_carry[21:8]) : 48'd0,
                                           at_copy[5] & low_carry8(curvature_sum[7:2], curvature_carry[7:2]));

  // interpolation sum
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
      square_sum      <= '0;
      square_carry    <= '0;
      slope_sum       <= '0;
      slope_carry     <= '0;
      curvature_sum   <= '0;
      curvature_carry <= '0;
    end else begin
      square_sum      <= square_next[23:2];
      square_carry    <= square_next[71:50];
      slope_sum       <= slope_next[29:2];
      slope_carry     <= slope_next[77:50];
      curvature_sum   <= curvature_next[21:2];
      curvature_carry <= curvature_next[69:50];
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      frac_b         <= '0;
      frac_square    <= '0;
      value_b        <= '0;
      curvature_b    <= '0;
      slope_term     <= '0;
      curvature_term <= '0;
      partial        <= '0;
      magnitude      <= '0;
    end else begin
      if (at1) begin
        frac_b <= lookup_frac;
      end
      if (at2) begin
        frac_square <= 16'((square_sum + square_carry) >> 6);
      end
      if (at3) begin
        value_b     <= sine_rdata[63:36];
        curvature_b <= sine_rdata[13:0];
      end
      if (at4) begin
        slope_term <= 22'((slope_sum + slope_carry) >> 6);
      end
      if (at5) begin
        curvature_term <= 14'((curvature_sum + curvature_carry) >> 6);
        partial        <= partial_rows[28:0] + partial_rows[76:48];
      end
      if (at6) begin
        magnitude <= interpolated[27:5];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shared multiplier: increment x fraction, sample x weight, weighted x value
  // --------------------------------------------------------------------------
  // Operands: a wide factor up to 24 bits and a digit factor up to 24 bits,
  // taken 12 bits per cycle. The signed product p appears as the 48-bit
  // two's-complement value of +/-p four cycles after the first digit.
  logic        weight_first;
  logic        weight_second;
  logic        sum_first;
  logic        sum_second;
  logic        advance_first;
  logic        advance_second;
  logic        multiply_first;
  logic        multiply_second;
  logic [23:0] multiply_wide;
  logic [23:0] multiply_digits;
  logic        multiply_negative;
  logic [15:0] weight;
  logic [23:0] weighted_magnitude;
  logic        weighted_negative;

  assign advance_first   = reference_pulse[0];
  assign advance_second  = reference_pulse[1];
  assign weight_first    = lookup_valid[8] & lookup_pipe[8].hann;
  assign weight_second   = lookup_valid[9] & lookup_pipe[9].hann;
  assign sum_first       = lookup_valid[7] & ~lookup_pipe[7].hann;
  assign sum_second      = lookup_valid[8] & ~lookup_pipe[8].hann;
  assign multiply_first  = advance_first | weight_first | sum_first;
  assign multiply_second = advance_second | weight_second | sum_second;

  // The operand selects are registered from the stage flags one cycle
  // earlier, so the wide operand muxes hang off flops of their own.
  logic select_advance_q;
  logic select_weight_q;
  logic select_second_q;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      select_advance_q <= 1'b0;
      select_weight_q  <= 1'b0;
      select_second_q  <= 1'b0;
    end else if (clear) begin
      select_advance_q <= 1'b0;
      select_weight_q  <= 1'b0;
      select_second_q  <= 1'b0;
    end else if (run) begin
      select_advance_q <= fetch_done | reference_pulse[0];
      select_weight_q  <= (lookup_valid[7] & lookup_pipe[7].hann) | (lookup_valid[8] & lookup_pipe[8].hann);
      select_second_q  <= reference_pulse[0] | (lookup_valid[8] & lookup_pipe[8].hann)
                        | (lookup_valid[7] & ~lookup_pipe[7].hann);
    end
  end

  always_comb begin
    multiply_wide     = 24'(magnitude);
    multiply_digits   = weighted_magnitude;
    multiply_negative = lookup_pipe[8].negative ^ weighted_negative;
    if (select_advance_q) begin
      multiply_wide     = c1_increment_high;
      multiply_digits   = {5'd0, fraction_magnitude};
      multiply_negative = fraction_negative;
    end else if (select_weight_q) begin
      multiply_wide     = job_magnitude;
      multiply_digits   = {8'd0, weight};
      multiply_negative = job_negative;
    end
  end

  logic [35:0] multiply_sum;
  logic [35:0] multiply_carry;
  logic [95:0] multiply_next;
  logic [11:0] multiply_low;
  logic        product_negative;
  logic [3:0]  multiply_pulse;

  assign multiply_next = digit_product(28'(multiply_wide), select_second_q ? multiply_digits[23:12] : multiply_digits[11:0],
                                       select_second_q ? 48'(multiply_sum[35:12]) : 48'd0,
                                       select_second_q ? 48'(multiply_carry[35:12]) : 48'd0,
                                       select_second_q & low_carry(multiply_sum[11:0], multiply_carry[11:0]));

  // With p = 4096 h + l and h held as sum + carry, -p is
  // 4096 ((sum ^ 1) + (carry ^ 1) + 1 + [l = 0]) + (-l mod 4096).
  logic [95:0] negate_rows;
  logic [18:0] negate_low_next;
  logic [17:0] negate_low;
  logic        negate_carry;
  logic [17:0] negate_high_sum;
  logic [17:0] negate_high_carry;
  logic [11:0] product_bottom;
  logic [47:0] product_next;
  logic        product_shift;
  logic        product_fund;

  // a sum's product is stored already shifted into its term
  assign product_next  = {negate_high_sum + negate_high_carry + {17'd0, negate_carry}, negate_low, product_bottom};
  assign product_shift = lookup_valid[10] & ~lookup_pipe[10].hann;
  assign product_fund  = lookup_pipe[10].fund;

  assign negate_rows     = csa(48'(multiply_sum ^ {36{product_negative}}), 48'(multiply_carry ^ {36{product_negative}}),
                               48'(product_negative));
  assign negate_low_next = {1'b0, negate_rows[17:0]} + {1'b0, negate_rows[65:48]}
                         + {18'd0, product_negative & (multiply_low == 12'd0)};

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      multiply_sum   <= '0;
      multiply_carry <= '0;
    end else begin
      multiply_sum   <= multiply_next[35:0];
      multiply_carry <= multiply_next[83:48];
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      multiply_pulse <= '0;
    end else if (clear) begin
      multiply_pulse <= '0;
    end else if (run) begin
      multiply_pulse <= {multiply_pulse[2:0], multiply_second};
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      multiply_low      <= '0;
      product_negative  <= 1'b0;
      negate_low        <= '0;
      negate_carry      <= 1'b0;
      negate_high_sum   <= '0;
      negate_high_carry <= '0;
      product_bottom    <= '0;
      product           <= '0;
    end else begin
      if (multiply_second) begin
        multiply_low     <= multiply_sum[11:0] + multiply_carry[11:0];
        product_negative <= multiply_negative;
      end
      if (multiply_pulse[0]) begin
        negate_low        <= negate_low_next[17:0];
        negate_carry      <= negate_low_next[18];
        negate_high_sum   <= negate_rows[35:18];
        negate_high_carry <= negate_rows[83:66];
        product_bottom    <= product_negative ? 12'(-multiply_low) : multiply_low;
      end
      if (multiply_pulse[1]) begin
        product <= product_shift ? (product_fund ? 48'($signed(product_next) >>> 20) : 48'($signed(product_next) >>> 2))
                                 : product_next;
      end
    end
  end

  // Hann weight w = (2^23 - cos) / 2^8, then the weighted sample
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      weight             <= '0;
      weighted_magnitude <= '0;
      weighted_negative  <= 1'b0;
    end else begin
      if (lookup_valid[7] & lookup_pipe[7].hann) begin
        weight <= 16'((lookup_pipe[7].negative ? (24'h800000 + {1'b0, magnitude}) : (24'h800000 - {1'b0, magnitude})) >> 8);
      end
      if (lookup_valid[12] & lookup_pipe[12].hann) begin
        weighted_magnitude <= product[39] ? 24'(-product[39:16]) : product[39:16];
        weighted_negative  <= product[39];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator read-modify-write
  // --------------------------------------------------------------------------
  // Sums are read on one cycle parity and written on the other, so the
  // two never meet while lookups are two cycles apart.
  logic        read_now;
  logic        add_low_now;
  logic        add_high_now;
  logic        write_now;
  logic [4:0]  read_index;
  logic [4:0]  write_index;
  logic [7:0]  sum_base;
  logic [47:0] old_sum;
  logic [47:0] term;
  logic [24:0] acc_low;
  logic [23:0] acc_high;

  assign read_now     = run & lookup_valid[8] & ~lookup_pipe[8].hann & ~job_first;
  assign add_low_now  = lookup_valid[11] & ~lookup_pipe[11].hann;
  assign add_high_now = lookup_valid[12] & ~lookup_pipe[12].hann;
  assign write_now    = run & lookup_valid[13] & ~lookup_pipe[13].hann;
  assign sum_base     = (job_bank ? 8'd72 : 8'd0) + {2'd0, job_chan, 4'd0} + {5'd0, job_chan, 1'b0};
  assign term         = product;
  assign sums_done    = write_now & (write_index == 5'd17);

  assign acc_req   = read_now | write_now;
  assign acc_we    = write_now;
  assign acc_addr  = sum_base + {3'd0, write_now ? write_index : read_index};
  assign acc_wdata = {acc_high, acc_low[23:0]};
  assign acc_wmask = '1;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      read_index  <= '0;
      write_index <= '0;
    end else if (clear) begin
      read_index  <= '0;
      write_index <= '0;
    end else if (run) begin
      if (seq == SEQ_HANN) begin
        read_index  <= '0;
        write_index <= '0;
      end else begin
        if (lookup_valid[8] & ~lookup_pipe[8].hann) begin
          read_index <= read_index + 5'd1;
        end
        if (write_now) begin
          write_index <= write_index + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      old_sum  <= '0;
      acc_low  <= '0;
      acc_high <= '0;
    end else begin
      if (lookup_valid[10] & ~lookup_pipe[10].hann) begin
        old_sum <= job_first ? 48'd0 : acc_rdata;
      end
      if (add_low_now) begin
        acc_low <= {1'b0, old_sum[23:0]} + {1'b0, term[23:0]};
      end
      if (add_high_now) begin
        acc_high <= old_sum[47:24] + term[47:24] + {23'd0, acc_low[24]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window end event
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      end_valid <= 1'b0;
      end_chan  <= '0;
      end_bank  <= 1'b0;
      end_age   <= '0;
    end else if (clear) begin
      end_valid <= 1'b0;
      end_chan  <= '0;
      end_bank  <= 1'b0;
      end_age   <= '0;
    end else begin
      end_valid <= run & sums_done & job_last;
      if (run & sums_done & job_last) begin
        end_chan <= job_chan;
        end_bank <= job_bank;
        end_age  <= job_age + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_local_n & run) begin
      assert (!(slot_valid & job_busy));
      assert (!acc_req | acc_gnt);
      assert (!sine_req | sine_gnt);
      assert (!job_busy | (job_wraps != 2'd2));
      assert (!(read_now & write_now));
    end
  end

endmodule
