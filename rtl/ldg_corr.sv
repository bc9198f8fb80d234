// ============================================================================
// ldg_corr.sv
// Hann-weighted I/Q correlator for 4 channels x 9 tones
// ============================================================================

module ldg_corr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        clear,
  input  logic [9:0]  cyc,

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

  localparam logic [9:0]  LAST_CYCLE    = 10'd639;
  localparam logic [31:0] SLOT_SPACING  = 32'd160 << 16;
  localparam logic [35:0] NOMINAL_FRAME = 36'd640 << 24;
  localparam logic [31:0] TRACK_LIMIT   = 32'd64 << 16;
  localparam logic [3:0]  PREP_FETCH    = 4'd8;
  localparam logic [3:0]  PREP_DONE     = 4'd10;

  // --------------------------------------------------------------------------
  // Run cycle count, the time base of the frame tracker
  // --------------------------------------------------------------------------
  logic [15:0] now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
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
  logic [23:0] job_sample;
  logic [9:0]  job_cyc;
  logic [15:0] job_now;
  logic [15:0] job_age;
  logic [1:0]  job_wraps;
  logic [5:0]  job_base;
  logic        job_finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_busy   <= 1'b0;
      job_chan   <= '0;
      job_sample <= '0;
      job_cyc    <= '0;
      job_now    <= '0;
      job_age    <= '0;
      job_wraps  <= '0;
      job_base   <= '0;
    end else if (clear) begin
      job_busy   <= 1'b0;
      job_chan   <= '0;
      job_sample <= '0;
      job_cyc    <= '0;
      job_now    <= '0;
      job_age    <= '0;
      job_wraps  <= '0;
      job_base   <= '0;
    end else if (run) begin
      if (slot_valid & ~job_busy) begin
        job_busy   <= 1'b1;
        job_chan   <= slot_chan;
        job_sample <= slot_data;
        job_cyc    <= cyc;
        job_now    <= now;
        job_age    <= 16'd1;
        job_wraps  <= {1'b0, cyc == LAST_CYCLE};
        job_base   <= {1'b0, slot_chan, 3'b000} + {4'b0000, slot_chan};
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

  // --------------------------------------------------------------------------
  // Preparation: frame tracker and elapsed fraction
  // --------------------------------------------------------------------------
  logic [3:0]         prep_step;
  logic               trk_locked;
  logic [31:0]        trk_estimate;
  logic [35:0]        trk_frame;
  logic [31:0]        observed;
  logic [31:0]        predicted;
  logic signed [31:0] track_error;
  logic [31:0]        expected;
  logic signed [31:0] time_offset;
  logic signed [19:0] time256;
  logic signed [21:0] time_x3;
  logic signed [25:0] time_x51;
  logic signed [33:0] time_x13107;
  logic signed [18:0] fraction;
  logic               track_reset;

  assign observed    = {job_now, 16'd0};
  assign track_reset = ~trk_locked | (track_error > $signed(TRACK_LIMIT)) | (track_error < -$signed(TRACK_LIMIT));
  assign fraction    = time_x13107[33:15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_step    <= '0;
      trk_locked   <= 1'b0;
      trk_estimate <= '0;
      trk_frame    <= NOMINAL_FRAME;
      predicted    <= '0;
      track_error  <= '0;
      expected     <= '0;
      time_offset  <= '0;
      time256      <= '0;
      time_x3      <= '0;
      time_x51     <= '0;
      time_x13107  <= '0;
    end else if (clear) begin
      prep_step    <= '0;
      trk_locked   <= 1'b0;
      trk_estimate <= '0;
      trk_frame    <= NOMINAL_FRAME;
      predicted    <= '0;
      track_error  <= '0;
      expected     <= '0;
      time_offset  <= '0;
      time256      <= '0;
      time_x3      <= '0;
      time_x51     <= '0;
      time_x13107  <= '0;
    end else if (run) begin
      if (slot_valid & ~job_busy) begin
        prep_step <= 4'd1;
      end else if (job_busy & (prep_step != PREP_DONE)) begin
        prep_step <= prep_step + 4'd1;
      end else if (~job_busy) begin
        prep_step <= '0;
      end

      case (prep_step)
        4'd1: begin
          predicted <= trk_estimate + {4'd0, trk_frame[35:8]};
        end
        4'd2: begin
          track_error <= $signed(observed - predicted);
        end
        4'd3: begin
          if (job_chan == 2'd0) begin
            trk_locked <= 1'b1;
            if (track_reset) begin
              trk_estimate <= observed;
              trk_frame    <= NOMINAL_FRAME;
            end else begin
              trk_estimate <= predicted + 32'(track_error >>> 8);
              trk_frame    <= trk_frame + 36'(track_error >>> 10);
            end
          end
        end
        4'd4: begin
          expected <= trk_estimate + (job_chan == 2'd0 ? 32'd0 : (job_chan == 2'd1 ? SLOT_SPACING : (job_chan == 2'd2 ? SLOT_SPACING << 1 : SLOT_SPACING * 32'd3)));
        end
        4'd5: begin
          time_offset <= $signed(expected - observed);
        end
        4'd6: begin
          time256 <= $signed({2'b00, job_cyc, 8'd0}) + 20'(time_offset >>> 8);
        end
        4'd7: begin
          time_x3 <= 22'(time256) + (22'(time256) <<< 1);
        end
        4'd8: begin
          time_x51 <= 26'(time_x3) + (26'(time_x3) <<< 4);
        end
        4'd9: begin
          time_x13107 <= 34'(time_x51) + (34'(time_x51) <<< 8);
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
  assign fetch_start     = job_busy & (prep_step == PREP_FETCH);

  assign param_req  = run & fetch_active & ~fetch_offset & ~param_done;
  assign param_addr = fetch_tone;
  assign state_req  = run & fetch_active & (fetch_offset | ~phase_done);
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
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
  logic [47:0]        gather_increment;
  logic [47:0]        gather_phase;
  logic [1:0]         gather_count;
  logic [15:0]        offset_field;

  always_comb begin
    case (job_chan)
      2'd0:    offset_field = state_rdata[15:0];
      2'd1:    offset_field = state_rdata[31:16];
      2'd2:    offset_field = state_rdata[47:32];
      default: offset_field = state_rdata[63:48];
    endcase
  end

  logic               c1_valid;
  logic [3:0]         c1_k;
  logic [47:0]        c1_increment;
  logic [47:0]        c1_phase;
  logic [1:0]         c1_count;
  logic [15:0]        c1_offset;
  logic [48:0]        c1_subtrahend;
  logic [24:0]        c1_low;

  assign c1_subtrahend = (c1_count == 2'd2) ? {c1_increment, 1'b0} : ((c1_count == 2'd1) ? {1'b0, c1_increment} : 49'd0);
  assign c1_low        = {1'b0, c1_phase[23:0]} - {1'b0, c1_subtrahend[23:0]};

  logic               c2_valid;
  logic [3:0]         c2_k;
  logic [23:0]        c2_low;
  logic               c2_borrow;
  logic [23:0]        c2_phase_high;
  logic [23:0]        c2_subtrahend_high;
  logic [33:0]        c2_product_low;
  logic signed [33:0] c2_product_high;
  logic [15:0]        c2_offset;
  logic signed [43:0] c2_product;

  assign c2_product = $signed({10'd0, c2_product_low}) + ($signed(44'(c2_product_high)) <<< 10);

  logic               c3_valid;
  logic [3:0]         c3_k;
  logic [31:0]        c3_start;
  logic [31:0]        c3_advance;
  logic [15:0]        c3_offset;

  logic               c4_valid;
  logic [3:0]         c4_k;
  logic [31:0]        c4_phase;
  logic [15:0]        c4_offset;

  logic [31:0]        reference [9];
  logic [8:0]         reference_valid;
  logic [31:0]        fundamental;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_increment   <= '0;
      gather_phase       <= '0;
      gather_count       <= '0;
      c1_valid           <= 1'b0;
      c1_k               <= '0;
      c1_increment       <= '0;
      c1_phase           <= '0;
      c1_count           <= '0;
      c1_offset          <= '0;
      c2_valid           <= 1'b0;
      c2_k               <= '0;
      c2_low             <= '0;
      c2_borrow          <= 1'b0;
      c2_phase_high      <= '0;
      c2_subtrahend_high <= '0;
      c2_product_low     <= '0;
      c2_product_high    <= '0;
      c2_offset          <= '0;
      c3_valid           <= 1'b0;
      c3_k               <= '0;
      c3_start           <= '0;
      c3_advance         <= '0;
      c3_offset          <= '0;
      c4_valid           <= 1'b0;
      c4_k               <= '0;
      c4_phase           <= '0;
      c4_offset          <= '0;
      reference_valid    <= '0;
      fundamental        <= '0;
      for (int k = 0; k < 9; k++) begin
        reference[k] <= '0;
      end
    end else if (clear) begin
      gather_increment   <= '0;
      gather_phase       <= '0;
      gather_count       <= '0;
      c1_valid           <= 1'b0;
      c1_k               <= '0;
      c1_increment       <= '0;
      c1_phase           <= '0;
      c1_count           <= '0;
      c1_offset          <= '0;
      c2_valid           <= 1'b0;
      c2_k               <= '0;
      c2_low             <= '0;
      c2_borrow          <= 1'b0;
      c2_phase_high      <= '0;
      c2_subtrahend_high <= '0;
      c2_product_low     <= '0;
      c2_product_high    <= '0;
      c2_offset          <= '0;
      c3_valid           <= 1'b0;
      c3_k               <= '0;
      c3_start           <= '0;
      c3_advance         <= '0;
      c3_offset          <= '0;
      c4_valid           <= 1'b0;
      c4_k               <= '0;
      c4_phase           <= '0;
      c4_offset          <= '0;
      reference_valid    <= '0;
      fundamental        <= '0;
      for (int k = 0; k < 9; k++) begin
        reference[k] <= '0;
      end
    end else if (run) begin
      if (param_return2) begin
        gather_increment <= param_rdata[47:0];
      end
      if (state_return2 & ~state_offset2) begin
        gather_phase <= state_rdata[47:0];
        gather_count <= state_count2;
      end

      c1_valid <= state_return2 & state_offset2;
      if (state_return2 & state_offset2) begin
        c1_k         <= state_k2;
        c1_increment <= gather_increment;
        c1_phase     <= gather_phase;
        c1_count     <= gather_count;
        c1_offset    <= offset_field;
      end

      c2_valid           <= c1_valid;
      c2_k               <= c1_k;
      c2_low             <= c1_low[23:0];
      c2_borrow          <= c1_low[24];
      c2_phase_high      <= c1_phase[47:24];
      c2_subtrahend_high <= c1_subtrahend[47:24];
      c2_product_low     <= c1_increment[47:24] * fraction[9:0];
      c2_product_high    <= $signed({1'b0, c1_increment[47:24]}) * $signed(fraction[18:10]);
      c2_offset          <= c1_offset;

      c3_valid   <= c2_valid;
      c3_k       <= c2_k;
      c3_start   <= {c2_phase_high - c2_subtrahend_high - {23'd0, c2_borrow}, c2_low[23:16]};
      c3_advance <= c2_product[39:8];
      c3_offset  <= c2_offset;

      c4_valid  <= c3_valid;
      c4_k      <= c3_k;
      c4_phase  <= c3_start + c3_advance;
      c4_offset <= c3_offset;

      if (fetch_start) begin
        reference_valid <= '0;
      end else if (c4_valid) begin
        reference[c4_k]       <= {c4_phase[31:16] + c4_offset, c4_phase[15:0]};
        reference_valid[c4_k] <= 1'b1;
        if (c4_k == 4'd0) begin
          fundamental <= c4_phase;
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
    SEQ_HANN,
    SEQ_WEIGHT,
    SEQ_SUMS,
    SEQ_DRAIN,
    SEQ_WAIT
  } seq_state_t;

  localparam logic [1:0] CH_IDLE   = 2'd0;
  localparam logic [1:0] CH_ARMED  = 2'd1;
  localparam logic [1:0] CH_ACTIVE = 2'd2;

  seq_state_t  seq;
  logic [1:0]  chan_mode [4];
  logic [15:0] chan_previous [4];
  logic [7:0]  chan_count [4];
  logic        chan_bank;
  logic [3:0]  bank_of;
  logic [3:0]  first_of;

  logic [15:0] theta;
  logic        wrap;
  logic [8:0]  count_next;
  logic        window_last;
  logic [39:0] angle_full;
  logic [31:0] angle;

  assign theta       = fundamental[31:16];
  assign wrap        = theta < chan_previous[job_chan];
  assign count_next  = {1'b0, chan_count[job_chan]} + {8'd0, wrap};
  assign window_last = wrap & (count_next >= (9'd1 << window_log2));
  assign angle_full  = {count_next[7:0], fundamental} >> window_log2;
  assign chan_bank   = bank_of[job_chan];

  logic        job_first;
  logic        job_last;
  logic        job_bank;
  logic [31:0] hann_angle;
  logic [4:0]  sum_index;
  logic        sum_parity;
  logic        weight_ready;
  logic        drain_done;
  logic        fetch_drained;

  assign angle         = angle_full[31:0];
  assign fetch_drained = ~fetch_active & ~param_return1 & ~param_return2 & ~state_return1 & ~state_return2 & ~c1_valid & ~c2_valid & ~c3_valid & ~c4_valid;
  assign job_finish    = (seq == SEQ_WAIT) & fetch_drained & ~fetch_start & (prep_step == PREP_DONE);

  // lookup issue
  logic        issue_valid;
  logic        issue_cosine;
  logic [25:0] issue_phase;
  logic        issue_hann;
  logic        issue_fund;
  logic [7:0]  issue_addr;
  logic        issue_final;
  logic [3:0]  sum_k;

  assign sum_k        = sum_index[4:1];
  assign issue_hann   = (seq == SEQ_HANN);
  assign issue_valid  = issue_hann | ((seq == SEQ_SUMS) & ~sum_parity & reference_valid[sum_k]);
  assign issue_cosine = issue_hann | sum_index[0];
  assign issue_phase  = issue_hann ? hann_angle[31:6] : reference[sum_k][31:6];
  assign issue_fund   = (sum_k == 4'd0);
  assign issue_final  = (sum_index == 5'd17);
  assign issue_addr   = (job_bank ? 8'd72 : 8'd0) + {2'd0, job_chan, 4'd0} + {5'd0, job_chan, 1'b0} + {3'd0, sum_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq        <= SEQ_IDLE;
      bank_of    <= '0;
      first_of   <= '1;
      job_first  <= 1'b0;
      job_last   <= 1'b0;
      job_bank   <= 1'b0;
      hann_angle <= '0;
      sum_index  <= '0;
      sum_parity <= 1'b0;
      for (int c = 0; c < 4; c++) begin
        chan_mode[c]     <= CH_IDLE;
        chan_previous[c] <= '0;
        chan_count[c]    <= '0;
      end
    end else if (clear) begin
      seq        <= SEQ_IDLE;
      bank_of    <= '0;
      first_of   <= '1;
      job_first  <= 1'b0;
      job_last   <= 1'b0;
      job_bank   <= 1'b0;
      hann_angle <= '0;
      sum_index  <= '0;
      sum_parity <= 1'b0;
      for (int c = 0; c < 4; c++) begin
        chan_mode[c]     <= CH_IDLE;
        chan_previous[c] <= '0;
        chan_count[c]    <= '0;
      end
    end else if (run) begin
      sum_parity <= ~sum_parity;
      case (seq)
        SEQ_IDLE: begin
          if (fetch_start) begin
            seq <= SEQ_WINDOW;
          end
        end

        SEQ_WINDOW: begin
          if (reference_valid[0]) begin
            chan_previous[job_chan] <= theta;
            job_first               <= first_of[job_chan];
            job_last                <= window_last;
            job_bank                <= chan_bank;
            hann_angle              <= angle;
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
              seq                 <= SEQ_HANN;
              first_of[job_chan]  <= window_last;
              if (window_last) begin
                chan_count[job_chan] <= '0;
                bank_of[job_chan]    <= ~chan_bank;
              end else begin
                chan_count[job_chan] <= count_next[7:0];
              end
            end
          end
        end

        SEQ_HANN: begin
          seq <= SEQ_WEIGHT;
        end

        SEQ_WEIGHT: begin
          if (weight_ready) begin
            seq        <= SEQ_SUMS;
            sum_index  <= '0;
            sum_parity <= 1'b0;
          end
        end

        SEQ_SUMS: begin
          if (issue_valid) begin
            if (issue_final) begin
              seq <= SEQ_DRAIN;
            end else begin
              sum_index <= sum_index + 5'd1;
            end
          end
        end

        SEQ_DRAIN: begin
          if (drain_done) begin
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

  // --------------------------------------------------------------------------
  // Table lookup and interpolation
  // --------------------------------------------------------------------------
  logic [1:0]  l0_quadrant;
  logic [23:0] l0_offset;

  assign l0_quadrant = issue_phase[25:24] + {1'b0, issue_cosine};
  assign l0_offset   = l0_quadrant[0] ? ~issue_phase[23:0] : issue_phase[23:0];

  // metadata that travels with each lookup: hann, fund, final, first, address
  localparam int META = 12;

  logic            l1_valid;
  logic [7:0]      l1_index;
  logic [15:0]     l1_frac;
  logic            l1_negate;
  logic [META-1:0] l1_meta;

  logic            l2_valid;
  logic [15:0]     l2_frac;
  logic [23:0]     l2_square_low;
  logic [23:0]     l2_square_high;
  logic            l2_negate;
  logic [META-1:0] l2_meta;
  logic [31:0]     l2_square;

  assign l2_square = {8'd0, l2_square_low} + {l2_square_high, 8'd0};

  logic            l3_valid;
  logic [15:0]     l3_frac;
  logic [15:0]     l3_frac_square;
  logic            l3_negate;
  logic [META-1:0] l3_meta;

  assign sine_req  = run & l1_valid;
  assign sine_addr = l1_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_valid       <= 1'b0;
      l1_index       <= '0;
      l1_frac        <= '0;
      l1_negate      <= 1'b0;
      l1_meta        <= '0;
      l2_valid       <= 1'b0;
      l2_frac        <= '0;
      l2_square_low  <= '0;
      l2_square_high <= '0;
      l2_negate      <= 1'b0;
      l2_meta        <= '0;
      l3_valid       <= 1'b0;
      l3_frac        <= '0;
      l3_frac_square <= '0;
      l3_negate      <= 1'b0;
      l3_meta        <= '0;
    end else if (clear) begin
      l1_valid       <= 1'b0;
      l1_index       <= '0;
      l1_frac        <= '0;
      l1_negate      <= 1'b0;
      l1_meta        <= '0;
      l2_valid       <= 1'b0;
      l2_frac        <= '0;
      l2_square_low  <= '0;
      l2_square_high <= '0;
      l2_negate      <= 1'b0;
      l2_meta        <= '0;
      l3_valid       <= 1'b0;
      l3_frac        <= '0;
      l3_frac_square <= '0;
      l3_negate      <= 1'b0;
      l3_meta        <= '0;
    end else if (run) begin
      l1_valid       <= issue_valid;
      l1_index       <= l0_offset[23:16];
      l1_frac        <= l0_offset[15:0];
      l1_negate      <= l0_quadrant[1];
      l1_meta        <= {issue_hann, issue_fund, issue_final, job_first, issue_addr};
      l2_valid       <= l1_valid;
      l2_frac        <= l1_frac;
      l2_square_low  <= l1_frac * l1_frac[7:0];
      l2_square_high <= l1_frac * l1_frac[15:8];
      l2_negate      <= l1_negate;
      l2_meta        <= l1_meta;
      l3_valid       <= l2_valid;
      l3_frac        <= l2_frac;
      l3_frac_square <= l2_square[31:16];
      l3_negate      <= l2_negate;
      l3_meta        <= l2_meta;
    end
  end

  logic            i4_valid;
  logic [15:0]     i4_frac;
  logic [15:0]     i4_frac_square;
  logic [27:0]     i4_value;
  logic [21:0]     i4_slope;
  logic [13:0]     i4_curvature;
  logic            i4_negate;
  logic [META-1:0] i4_meta;

  logic            i5_valid;
  logic [27:0]     i5_value;
  logic [29:0]     i5_slope_low;
  logic [29:0]     i5_slope_high;
  logic [21:0]     i5_curvature_low;
  logic [21:0]     i5_curvature_high;
  logic            i5_negate;
  logic [META-1:0] i5_meta;
  logic [37:0]     i5_slope_product;
  logic [29:0]     i5_curvature_product;

  assign i5_slope_product     = {8'd0, i5_slope_low} + {i5_slope_high, 8'd0};
  assign i5_curvature_product = {8'd0, i5_curvature_low} + {i5_curvature_high, 8'd0};

  logic               i6_valid;
  logic [27:0]        i6_value;
  logic [21:0]        i6_slope_term;
  logic [13:0]        i6_curvature_term;
  logic               i6_negate;
  logic [META-1:0]    i6_meta;

  logic               i7_valid;
  logic [28:0]        i7_partial;
  logic signed [15:0] i7_rounding;
  logic               i7_negate;
  logic [META-1:0]    i7_meta;
  logic [28:0]        i7_sum;

  assign i7_sum = i7_partial + 29'($signed(i7_rounding));

  logic               i8_valid;
  logic [22:0]        i8_magnitude;
  logic               i8_negate;
  logic [META-1:0]    i8_meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i4_valid          <= 1'b0;
      i4_frac           <= '0;
      i4_frac_square    <= '0;
      i4_value          <= '0;
      i4_slope          <= '0;
      i4_curvature      <= '0;
      i4_negate         <= 1'b0;
      i4_meta           <= '0;
      i5_valid          <= 1'b0;
      i5_value          <= '0;
      i5_slope_low      <= '0;
      i5_slope_high     <= '0;
      i5_curvature_low  <= '0;
      i5_curvature_high <= '0;
      i5_negate         <= 1'b0;
      i5_meta           <= '0;
      i6_valid          <= 1'b0;
      i6_value          <= '0;
      i6_slope_term     <= '0;
      i6_curvature_term <= '0;
      i6_negate         <= 1'b0;
      i6_meta           <= '0;
      i7_valid          <= 1'b0;
      i7_partial        <= '0;
      i7_rounding       <= '0;
      i7_negate         <= 1'b0;
      i7_meta           <= '0;
      i8_valid          <= 1'b0;
      i8_magnitude      <= '0;
      i8_negate         <= 1'b0;
      i8_meta           <= '0;
    end else if (clear) begin
      i4_valid          <= 1'b0;
      i4_frac           <= '0;
      i4_frac_square    <= '0;
      i4_value          <= '0;
      i4_slope          <= '0;
      i4_curvature      <= '0;
      i4_negate         <= 1'b0;
      i4_meta           <= '0;
      i5_valid          <= 1'b0;
      i5_value          <= '0;
      i5_slope_low      <= '0;
      i5_slope_high     <= '0;
      i5_curvature_low  <= '0;
      i5_curvature_high <= '0;
      i5_negate         <= 1'b0;
      i5_meta           <= '0;
      i6_valid          <= 1'b0;
      i6_value          <= '0;
      i6_slope_term     <= '0;
      i6_curvature_term <= '0;
      i6_negate         <= 1'b0;
      i6_meta           <= '0;
      i7_valid          <= 1'b0;
      i7_partial        <= '0;
      i7_rounding       <= '0;
      i7_negate         <= 1'b0;
      i7_meta           <= '0;
      i8_valid          <= 1'b0;
      i8_magnitude      <= '0;
      i8_negate         <= 1'b0;
      i8_meta           <= '0;
    end else if (run) begin
      i4_valid          <= l3_valid;
      i4_frac           <= l3_frac;
      i4_frac_square    <= l3_frac_square;
      i4_value          <= sine_rdata[63:36];
      i4_slope          <= sine_rdata[35:14];
      i4_curvature      <= sine_rdata[13:0];
      i4_negate         <= l3_negate;
      i4_meta           <= l3_meta;
      i5_valid          <= i4_valid;
      i5_value          <= i4_value;
      i5_slope_low      <= i4_slope * i4_frac[7:0];
      i5_slope_high     <= i4_slope * i4_frac[15:8];
      i5_curvature_low  <= i4_curvature * i4_frac_square[7:0];
      i5_curvature_high <= i4_curvature * i4_frac_square[15:8];
      i5_negate         <= i4_negate;
      i5_meta           <= i4_meta;
      i6_valid          <= i5_valid;
      i6_value          <= i5_value;
      i6_slope_term     <= i5_slope_product[37:16];
      i6_curvature_term <= i5_curvature_product[29:16];
      i6_negate         <= i5_negate;
      i6_meta           <= i5_meta;
      i7_valid          <= i6_valid;
      i7_partial        <= {1'b0, i6_value} + {7'd0, i6_slope_term};
      i7_rounding       <= 16'sd16 - $signed({2'b00, i6_curvature_term});
      i7_negate         <= i6_negate;
      i7_meta           <= i6_meta;
      i8_valid          <= i7_valid;
      i8_magnitude      <= i7_sum[27:5];
      i8_negate         <= i7_negate;
      i8_meta           <= i7_meta;
    end
  end

  // --------------------------------------------------------------------------
  // Weight and product
  // --------------------------------------------------------------------------
  logic               v9_valid;
  logic signed [23:0] v9_value;
  logic [META-1:0]    v9_meta;
  logic [24:0]        v9_weight_sub;

  assign v9_weight_sub = 25'h0800000 - 25'($signed(v9_value));

  logic signed [23:0] weighted;

  logic               p0_valid;
  logic signed [23:0] p0_left;
  logic signed [24:0] p0_right;
  logic [META-1:0]    p0_meta;

  logic               p1_valid;
  logic signed [35:0] p1_low;
  logic signed [36:0] p1_high;
  logic [META-1:0]    p1_meta;

  logic               p2_valid;
  logic [24:0]        p2_low_sum;
  logic [11:0]        p2_low_upper;
  logic signed [24:0] p2_high_upper;
  logic [META-1:0]    p2_meta;

  logic               p3_valid;
  logic signed [47:0] p3_product;
  logic [META-1:0]    p3_meta;

  logic               p4_valid;
  logic signed [47:0] p4_term;
  logic [META-1:0]    p4_meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v9_valid      <= 1'b0;
      v9_value      <= '0;
      v9_meta       <= '0;
      p0_valid      <= 1'b0;
      p0_left       <= '0;
      p0_right      <= '0;
      p0_meta       <= '0;
      p1_valid      <= 1'b0;
      p1_low        <= '0;
      p1_high       <= '0;
      p1_meta       <= '0;
      p2_valid      <= 1'b0;
      p2_low_sum    <= '0;
      p2_low_upper  <= '0;
      p2_high_upper <= '0;
      p2_meta       <= '0;
      p3_valid      <= 1'b0;
      p3_product    <= '0;
      p3_meta       <= '0;
      p4_valid      <= 1'b0;
      p4_term       <= '0;
      p4_meta       <= '0;
      weighted      <= '0;
      weight_ready  <= 1'b0;
    end else if (clear) begin
      v9_valid      <= 1'b0;
      v9_value      <= '0;
      v9_meta       <= '0;
      p0_valid      <= 1'b0;
      p0_left       <= '0;
      p0_right      <= '0;
      p0_meta       <= '0;
      p1_valid      <= 1'b0;
      p1_low        <= '0;
      p1_high       <= '0;
      p1_meta       <= '0;
      p2_valid      <= 1'b0;
      p2_low_sum    <= '0;
      p2_low_upper  <= '0;
      p2_high_upper <= '0;
      p2_meta       <= '0;
      p3_valid      <= 1'b0;
      p3_product    <= '0;
      p3_meta       <= '0;
      p4_valid      <= 1'b0;
      p4_term       <= '0;
      p4_meta       <= '0;
      weighted      <= '0;
      weight_ready  <= 1'b0;
    end else if (run) begin
      v9_valid <= i8_valid;
      v9_value <= i8_negate ? -$signed({1'b0, i8_magnitude}) : $signed({1'b0, i8_magnitude});
      v9_meta  <= i8_meta;

      // the Hann lookup multiplies the sample, every other lookup the weighted sample
      p0_valid <= v9_valid;
      p0_meta  <= v9_meta;
      if (v9_meta[11]) begin
        p0_left  <= $signed(job_sample);
        p0_right <= $signed({9'd0, v9_weight_sub[23:8]});
      end else begin
        p0_left  <= weighted;
        p0_right <= 25'(v9_value);
      end

      p1_valid <= p0_valid;
      p1_meta  <= p0_meta;
      p1_low   <= p0_left * $signed({1'b0, p0_right[11:0]});
      p1_high  <= p0_left * $signed(p0_right[24:12]);

      p2_valid      <= p1_valid;
      p2_meta       <= p1_meta;
      p2_low_sum    <= {1'b0, p1_low[23:0]} + {1'b0, p1_high[11:0], 12'd0};
      p2_low_upper  <= p1_low[35:24];
      p2_high_upper <= p1_high[36:12];

      p3_valid   <= p2_valid;
      p3_meta    <= p2_meta;
      p3_product <= {24'($signed(p2_low_upper) + p2_high_upper + $signed({24'd0, p2_low_sum[24]})), p2_low_sum[23:0]};

      p4_valid <= p3_valid & ~p3_meta[11];
      p4_meta  <= p3_meta;
      p4_term  <= p3_meta[10] ? (p3_product >>> 20) : (p3_product >>> 2);

      if (p3_valid & p3_meta[11]) begin
        weighted     <= p3_product[39:16];
        weight_ready <= 1'b1;
      end else if (seq == SEQ_SUMS) begin
        weight_ready <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator read-modify-write
  // --------------------------------------------------------------------------
  // Sums are issued on one cycle parity only: reads fall 2 cycles ahead of
  // the term and writes 3 cycles after it, so the two never meet.
  logic               read_request;
  logic               a5_valid;
  logic [24:0]        a5_low;
  logic [23:0]        a5_term_high;
  logic [23:0]        a5_sum_high;
  logic [META-1:0]    a5_meta;
  logic               a6_valid;
  logic [47:0]        a6_sum;
  logic [META-1:0]    a6_meta;
  logic               a7_valid;
  logic [47:0]        a7_sum;
  logic [META-1:0]    a7_meta;
  logic [47:0]        old_sum;

  assign read_request = run & p2_valid & ~p2_meta[11] & ~p2_meta[8];
  assign old_sum      = p4_meta[8] ? 48'd0 : acc_rdata;

  assign acc_req   = read_request | (run & a7_valid);
  assign acc_we    = a7_valid;
  assign acc_addr  = a7_valid ? a7_meta[7:0] : p2_meta[7:0];
  assign acc_wdata = a7_sum;
  assign acc_wmask = '1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a5_valid     <= 1'b0;
      a5_low       <= '0;
      a5_term_high <= '0;
      a5_sum_high  <= '0;
      a5_meta      <= '0;
      a6_valid     <= 1'b0;
      a6_sum       <= '0;
      a6_meta      <= '0;
      a7_valid     <= 1'b0;
      a7_sum       <= '0;
      a7_meta      <= '0;
    end else if (clear) begin
      a5_valid     <= 1'b0;
      a5_low       <= '0;
      a5_term_high <= '0;
      a5_sum_high  <= '0;
      a5_meta      <= '0;
      a6_valid     <= 1'b0;
      a6_sum       <= '0;
      a6_meta      <= '0;
      a7_valid     <= 1'b0;
      a7_sum       <= '0;
      a7_meta      <= '0;
    end else if (run) begin
      a5_valid     <= p4_valid;
      a5_low       <= {1'b0, old_sum[23:0]} + {1'b0, p4_term[23:0]};
      a5_term_high <= p4_term[47:24];
      a5_sum_high  <= old_sum[47:24];
      a5_meta      <= p4_meta;
      a6_valid     <= a5_valid;
      a6_sum       <= {a5_sum_high + a5_term_high + {23'd0, a5_low[24]}, a5_low[23:0]};
      a6_meta      <= a5_meta;
      a7_valid     <= a6_valid;
      a7_sum       <= a6_sum;
      a7_meta      <= a6_meta;
    end
  end

  assign drain_done = a7_valid & a7_meta[9];

  // --------------------------------------------------------------------------
  // Window end event
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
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
      end_valid <= run & drain_done & job_last;
      if (run & drain_done & job_last) begin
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
    if (rst_n & run) begin
      assert (!(slot_valid & job_busy));
      assert (!acc_req | acc_gnt);
      assert (!sine_req | sine_gnt);
      assert (!job_busy | (job_wraps != 2'd2));
      assert (!(read_request & a7_valid));
    end
  end

endmodule
