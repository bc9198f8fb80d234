// ============================================================================
// ldg_cic.sv
// Fifth-order CIC interpolator by 32
// ============================================================================

module ldg_cic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        clear,
  input  logic [9:0]  cyc,
  input  logic        hb_valid,
  input  logic [23:0] hb_sample,
  output logic [25:0] out_sample
);

  localparam int STAGES     = 5;
  localparam int COMB_BITS  = 29;
  localparam int COMB_LOW   = 15;
  localparam int COMB_HIGH  = COMB_BITS - COMB_LOW;
  localparam int INT_BITS   = 44;
  localparam int INT_HALF   = 22;
  localparam int OUT_SHIFT  = 18;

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

  // ==========================================================================
  // Combs
  // ==========================================================================
  // The five delay registers of each half form a ring that turns once per
  // half-operation, so the comb being computed always sits at position 0.
  logic [STAGES:0]              comb_slot;
  logic [COMB_LOW-1:0]          comb_low;
  logic [COMB_HIGH-1:0]         comb_high;
  logic                         comb_borrow;
  logic                         comb_ready;
  logic [COMB_LOW-1:0]          prev_low  [STAGES];
  logic [COMB_HIGH-1:0]         prev_high [STAGES];
  logic signed [COMB_BITS-1:0]  sample_ext;
  logic                         low_active;
  logic                         high_active;
  logic [COMB_LOW-1:0]          low_source;
  logic [COMB_HIGH-1:0]         high_source;
  logic [COMB_LOW:0]            low_result;
  logic [COMB_HIGH-1:0]         high_result;

  assign sample_ext = COMB_BITS'($signed(hb_sample));

  // comb_slot[m] marks cycle m after hb_valid: low half of comb m+1, high half of comb m
  assign low_active = |comb_slot[STAGES-1:0];
  assign high_active = |comb_slot[STAGES:1];
  assign low_source = comb_slot[0] ? sample_ext[COMB_LOW-1:0] : comb_low;
  assign high_source = comb_slot[1] ? sample_ext[COMB_BITS-1:COMB_LOW] : comb_high;
  assign low_result = {1'b0, low_source} - {1'b0, prev_low[0]};
  assign high_result = high_source - prev_high[0] - COMB_HIGH'(comb_borrow);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_slot   <= '0;
      comb_low    <= '0;
      comb_high   <= '0;
      comb_borrow <= 1'b0;
      comb_ready  <= 1'b0;
      for (int k = 0; k < STAGES; k++) begin
        prev_low[k]  <= '0;
        prev_high[k] <= '0;
      end
    end else if (clear) begin
      comb_slot   <= '0;
      comb_low    <= '0;
      comb_high   <= '0;
      comb_borrow <= 1'b0;
      comb_ready  <= 1'b0;
      for (int k = 0; k < STAGES; k++) begin
        prev_low[k]  <= '0;
        prev_high[k] <= '0;
      end
    end else if (run) begin
      comb_slot <= {comb_slot[STAGES-1:0], hb_valid};
      if (low_active) begin
        comb_low    <= low_result[COMB_LOW-1:0];
        comb_borrow <= low_result[COMB_LOW];
        for (int k = 0; k < STAGES - 1; k++) begin
          prev_low[k] <= prev_low[k+1];
        end
        prev_low[STAGES-1] <= low_source;
      end
      if (high_active) begin
        comb_high <= high_result;
        for (int k = 0; k < STAGES - 1; k++) begin
          prev_high[k] <= prev_high[k+1];
        end
        prev_high[STAGES-1] <= high_source;
      end
      if (comb_slot[STAGES]) begin
        comb_ready <= 1'b1;
      end else if (phase_hot[0]) begin
        comb_ready <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Integrators
  // ==========================================================================
  // Integrator k adds its low half in phase k-1 and its high half in phase k
  // (phase 0 of the next step for k = 5), each from the new value of k-1,
  // which is the previous cycle's result at ring position 4. The halves are held in rings that
  // turn every cycle, so the integrator being updated sits at position 0.
  logic [INT_HALF-1:0]        ring_low  [STAGES];
  logic [INT_HALF-1:0]        ring_high [STAGES];
  logic                       int_carry;
  logic                       entry_high;
  logic [INT_HALF-1:0]        add_low_input;
  logic [INT_HALF-1:0]        add_high_input;
  logic [INT_HALF:0]          add_low_result;
  logic [INT_HALF-1:0]        add_high_result;
  logic signed [INT_BITS-1:0] entry;

  assign entry = INT_BITS'($signed({comb_high, comb_low}));

  always_comb begin
    if (phase_hot[0]) begin
      add_low_input = comb_ready ? entry[INT_HALF-1:0] : '0;
    end else begin
      add_low_input = ring_low[STAGES-1];
    end
    if (phase_hot[1]) begin
      add_high_input = entry_high ? entry[INT_BITS-1:INT_HALF] : '0;
    end else begin
      add_high_input = ring_high[STAGES-1];
    end
  end

  assign add_low_result = {1'b0, ring_low[0]} + {1'b0, add_low_input};
  assign add_high_result = ring_high[0] + add_high_input + INT_HALF'(int_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      int_carry  <= 1'b0;
      entry_high <= 1'b0;
      out_sample <= '0;
      for (int k = 0; k < STAGES; k++) begin
        ring_low[k]  <= '0;
        ring_high[k] <= '0;
      end
    end else if (clear) begin
      int_carry  <= 1'b0;
      entry_high <= 1'b0;
      out_sample <= '0;
      for (int k = 0; k < STAGES; k++) begin
        ring_low[k]  <= '0;
        ring_high[k] <= '0;
      end
    end else if (run) begin
      for (int k = 0; k < STAGES - 1; k++) begin
        ring_low[k]  <= ring_low[k+1];
        ring_high[k] <= ring_high[k+1];
      end
      ring_low[STAGES-1]  <= add_low_result[INT_HALF-1:0];
      ring_high[STAGES-1] <= add_high_result;
      int_carry           <= add_low_result[INT_HALF];
      entry_high          <= phase_hot[0] & comb_ready;
      if (phase_hot[0]) begin
        out_sample <= {add_high_result, ring_low[STAGES-1][INT_HALF-1:OUT_SHIFT]};
      end
    end
  end

endmodule
