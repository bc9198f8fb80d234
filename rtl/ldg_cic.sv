// ============================================================================
// ldg_cic.sv
// Fifth-order CIC interpolator by 32
// ============================================================================

module ldg_cic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        run_early,
  input  logic        clear_early,
  input  logic [9:0]  cyc_early,
  input  logic        hb_valid,
  input  logic [23:0] hb_sample,
  output logic [25:0] out_sample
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

  localparam int STAGES      = 5;
  localparam int COMB_BITS   = 29;
  localparam int INT_BITS    = 44;
  localparam int PIECE       = 11;
  localparam int COMB_PIECES = 3;
  localparam int INT_PIECES  = 4;
  localparam int OUT_SHIFT   = 18;
  localparam int OUT_SPLIT   = OUT_SHIFT - PIECE;

  // ==========================================================================
  // DAC phase
  // ==========================================================================
  // A one-hot phase register keeps the step enables off the cycle counter.
  // It starts at phase 0 with the first cycle of the run and follows cyc
  // modulo 5 from there, which the assertion checks.
  logic [4:0] phase_hot;
  logic [5:0] residue_sum;
  logic [2:0] cyc_phase;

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
  // Combs
  // ==========================================================================
  // Every comb subtraction is cut into 11-bit pieces, one cycle apart, with
  // the borrow kept in a register. Piece q of comb k runs in cycle
  // H + k + q, where H is the hb_valid cycle, so comb 5 is complete at the
  // end of cycle H + 7. The delay registers of each piece form a ring that
  // turns once per operation, so the comb being computed sits at position 0.
  logic [STAGES+COMB_PIECES-2:0] comb_slot;
  logic [COMB_PIECES:0]          comb_borrow;
  logic [COMB_BITS-1:0]          comb_value;
  logic                          comb_ready;
  logic signed [COMB_BITS-1:0]   sample_ext;

  assign sample_ext     = COMB_BITS'($signed(hb_sample));
  assign comb_borrow[0] = 1'b0;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      comb_slot <= '0;
    end else if (clear) begin
      comb_slot <= '0;
    end else if (run) begin
      comb_slot <= {comb_slot[STAGES+COMB_PIECES-3:0], hb_valid};
    end
  end

  for (genvar q = 0; q < COMB_PIECES; q++) begin : g_comb
    localparam int LOW   = q * PIECE;
    localparam int WIDTH = (COMB_BITS - LOW < PIECE) ? (COMB_BITS - LOW) : PIECE;

    logic [WIDTH-1:0] result;
    logic             borrow;
    logic [WIDTH-1:0] delayed [STAGES];
    logic             active;
    logic [WIDTH-1:0] source;
    logic [WIDTH:0]   difference;

    // comb_slot[m] marks cycle H + 1 + m, in which piece q serves comb m - q + 1
    assign active     = |comb_slot[q+STAGES-1:q];
    assign source     = comb_slot[q] ? sample_ext[LOW+WIDTH-1:LOW] : result;
    assign difference = {1'b0, source} - {1'b0, delayed[0]} - (WIDTH+1)'(comb_borrow[q]);

    always_ff @(posedge clk or negedge rst_local_n) begin
      if (!rst_local_n) begin
        result <= '0;
        borrow <= 1'b0;
        for (int k = 0; k < STAGES; k++) begin
          delayed[k] <= '0;
        end
      end else if (clear) begin
        result <= '0;
        borrow <= 1'b0;
        for (int k = 0; k < STAGES; k++) begin
          delayed[k] <= '0;
        end
      end else if (run & active) begin
        result <= difference[WIDTH-1:0];
        borrow <= difference[WIDTH];
        for (int k = 0; k < STAGES - 1; k++) begin
          delayed[k] <= delayed[k+1];
        end
        delayed[STAGES-1] <= source;
      end
    end

    assign comb_borrow[q+1]            = borrow;
    assign comb_value[LOW+WIDTH-1:LOW] = result;
  end

  // Piece 0 of comb 5 ends in cycle H + 5, in time for the integrators'
  // first piece in the next cycle of phase 3.
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      comb_ready <= 1'b0;
    end else if (clear) begin
      comb_ready <= 1'b0;
    end else if (run) begin
      if (comb_slot[STAGES-1]) begin
        comb_ready <= 1'b1;
      end else if (phase_hot[3]) begin
        comb_ready <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Integrators
  // ==========================================================================
  // Each integrator is cut into four 11-bit pieces, one cycle apart, with the
  // carry kept in a register. Piece q of integrator k in step s runs in
  // cycle 5s + k + q - 3 and adds the new value of the same piece of
  // integrator k - 1, which is that piece's result of the previous cycle at
  // ring position 4. For k = 1 it adds the comb result instead, in phase
  // 3 + q. Each piece holds its five integrators in a ring that turns every
  // cycle, so the integrator being updated sits at position 0.
  logic [INT_PIECES:0]        int_carry;
  logic [INT_PIECES-1:1]      take;
  logic signed [INT_BITS-1:0] entry;
  logic [PIECE-1:0]           out_top;
  logic [PIECE-1:0]           out_middle;
  logic [PIECE-1:0]           out_low;

  assign entry        = INT_BITS'($signed(comb_value));
  assign int_carry[0] = 1'b0;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      take <= '0;
    end else if (clear) begin
      take <= '0;
    end else if (run) begin
      take <= {take[INT_PIECES-2:1], phase_hot[3] & comb_ready};
    end
  end

  for (genvar q = 0; q < INT_PIECES; q++) begin : g_int
    localparam int LOW   = q * PIECE;
    localparam int PHASE = (3 + q) % 5;

    logic [PIECE-1:0] ring [STAGES];
    logic             carry;
    logic             taken;
    logic [PIECE-1:0] addend;
    logic [PIECE:0]   total;

    if (q == 0) begin : g_first
      assign taken = comb_ready;
    end else begin : g_next
      assign taken = take[q];
    end

    assign addend = phase_hot[PHASE] ? (taken ? entry[LOW+PIECE-1:LOW] : '0) : ring[STAGES-1];
    assign total  = {1'b0, ring[0]} + {1'b0, addend} + (PIECE+1)'(int_carry[q]);

    always_ff @(posedge clk or negedge rst_local_n) begin
      if (!rst_local_n) begin
        carry <= 1'b0;
        for (int k = 0; k < STAGES; k++) begin
          ring[k] <= '0;
        end
      end else if (clear) begin
        carry <= 1'b0;
        for (int k = 0; k < STAGES; k++) begin
          ring[k] <= '0;
        end
      end else if (run) begin
        carry <= total[PIECE];
        for (int k = 0; k < STAGES - 1; k++) begin
          ring[k] <= ring[k+1];
        end
        ring[STAGES-1] <= total[PIECE-1:0];
      end
    end

    assign int_carry[q+1] = carry;
  end

  // ==========================================================================
  // Output
  // ==========================================================================
  // Integrator 5 ends with its top piece in phase 0 of the next step, when
  // the middle pieces are one and two places back in their rings.
  assign out_top    = g_int[3].total[PIECE-1:0];
  assign out_middle = g_int[2].ring[STAGES-1];
  assign out_low    = g_int[1].ring[STAGES-2];

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      out_sample <= '0;
    end else if (clear) begin
      out_sample <= '0;
    end else if (run & phase_hot[0]) begin
      out_sample <= {out_top, out_middle, out_low[PIECE-1:OUT_SPLIT]};
    end
  end

endmodule
