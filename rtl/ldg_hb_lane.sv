// ============================================================================
// ldg_hb_lane.sv
// Half-band multiply-accumulate lane of one channel
// ============================================================================

module ldg_hb_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        run_early,
  input  logic        clear_early,

  // tone engine
  input  logic        tone_valid,
  input  logic [23:0] tone_sample,

  // sequencer
  input  logic        ctl_hist_req,
  input  logic        ctl_hist_we,
  input  logic [7:0]  ctl_hist_addr,
  input  logic [1:0]  ctl_hist_source,
  input  logic        mac_valid,
  input  logic        mac_first,
  input  logic        mac_second,
  input  logic        capture_odd,
  input  logic        capture_first,
  input  logic        capture_third,
  input  logic        final_low,
  input  logic        final_high,
  input  logic        out_load,
  input  logic [1:0]  out_select,
  input  logic [31:0] coef_rdata,

  // history memory
  output logic        hist_req,
  output logic        hist_we,
  output logic [7:0]  hist_addr,
  output logic [31:0] hist_wdata,
  output logic [31:0] hist_wmask,
  input  logic        hist_gnt,
  input  logic [31:0] hist_rdata,

  // CIC
  output logic        hb_valid,
  output logic [23:0] hb_sample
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
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      run   <= 1'b0;
      clear <= 1'b1;
    end else begin
      run   <= run_early;
      clear <= clear_early;
    end
  end

  localparam int ACC_BITS   = 48;
  localparam int COEF_BITS  = 22;
  localparam int DIGITS     = COEF_BITS / 2;
  localparam int PP_BITS    = 26;
  localparam int ROWS       = DIGITS + 3;
  localparam int HALF       = ACC_BITS / 2;
  localparam int SHIFT      = 21;

  // Booth rows carry an inverted sign bit, so each product owes the constant
  // -sum(2^(25 + 2k)). The accumulator start value pays it for a whole sweep
  // together with the rounding constant 2^20.
  function automatic logic [ACC_BITS-1:0] start_value(input int products);
    logic [ACC_BITS-1:0] owed;
    owed = '0;
    for (int k = 0; k < DIGITS; k++) begin
      owed = owed + (ACC_BITS'(1) << (PP_BITS - 1 + 2 * k));
    end
    return (ACC_BITS'(1) << (SHIFT - 1)) - ACC_BITS'(products) * owed;
  endfunction

  localparam logic [ACC_BITS-1:0] START_HB1 = start_value(128);
  localparam logic [ACC_BITS-1:0] START_HB2 = start_value(32);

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

  localparam int LEVELS = levels_for(ROWS);

  // ==========================================================================
  // Tone sample and history writes
  // ==========================================================================
  logic signed [23:0] tone_hold;
  logic signed [23:0] odd_hold;
  logic signed [23:0] result;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      tone_hold <= '0;
    end else if (clear) begin
      tone_hold <= '0;
    end else if (run && tone_valid) begin
      tone_hold <= tone_sample;
    end
  end

  logic signed [23:0] write_value;

  always_comb begin
    case (ctl_hist_source)
      2'd0:    write_value = tone_hold;
      2'd1:    write_value = result;
      default: write_value = odd_hold;
    endcase
  end

  assign hist_req = ctl_hist_req;
  assign hist_we = ctl_hist_we;
  assign hist_addr = ctl_hist_addr;
  assign hist_wdata = 32'(write_value);
  assign hist_wmask = '1;

  // The schedule has no slack for a refused access.
  always_ff @(posedge clk) begin
    if (rst_local_n && hist_req) begin
      assert (hist_gnt)
      else $error("ldg_hb_lane: history access refused");
    end
  end

  // ==========================================================================
  // Booth rows and carry-save accumulation
  // ==========================================================================
  logic signed [23:0]       sample;
  logic [COEF_BITS:0]       coef_ext;
  logic [PP_BITS-1:0]       single;
  logic [PP_BITS-1:0]       double;
  logic [ACC_BITS-1:0]      tree [LEVELS + 1][ROWS] /* verilator split_var */;
  logic [ACC_BITS-1:0]      negate_row;
  logic [ACC_BITS-1:0]      acc_sum;
  logic [ACC_BITS-1:0]      acc_carry;

  assign sample = hist_rdata[23:0];
  assign coef_ext = {coef_rdata[COEF_BITS-1:0], 1'b0};
  assign single = PP_BITS'(sample);
  assign double = PP_BITS'(sample) << 1;

  for (genvar k = 0; k < DIGITS; k++) begin : g_booth
    logic               bit_high;
    logic               bit_mid;
    logic               bit_low;
    logic               pick_single;
    logic               pick_double;
    logic               negative;
    logic [PP_BITS-1:0] magnitude;
    logic [PP_BITS-1:0] partial;

    assign bit_low = coef_ext[2*k];
    assign bit_mid = coef_ext[2*k+1];
    assign bit_high = coef_ext[2*k+2];
    assign pick_single = bit_mid ^ bit_low;
    assign pick_double = (bit_high & ~bit_mid & ~bit_low) | (~bit_high & bit_mid & bit_low);
    assign negative = bit_high & ~(bit_mid & bit_low);
    assign magnitude = pick_single ? single : (pick_double ? double : '0);
    assign partial = negative ? ~magnitude : magnitude;
    assign tree[0][k] = ACC_BITS'({~partial[PP_BITS-1], partial[PP_BITS-2:0]}) << (2 * k);
    assign negate_row[2*k] = negative;
    assign negate_row[2*k+1] = 1'b0;
  end

  assign negate_row[ACC_BITS-1:2*DIGITS] = '0;
  assign tree[0][DIGITS] = negate_row;
  assign tree[0][DIGITS+1] = mac_first ? (mac_second ? START_HB2 : START_HB1) : acc_sum;
  assign tree[0][DIGITS+2] = mac_first ? '0 : acc_carry;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT  = rows_after(ROWS, l);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT   = rows_after(ROWS, l + 1);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [ACC_BITS-1:0] a;
      logic [ACC_BITS-1:0] b;
      logic [ACC_BITS-1:0] c;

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

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      acc_sum   <= '0;
      acc_carry <= '0;
    end else if (clear) begin
      acc_sum   <= '0;
      acc_carry <= '0;
    end else if (run && mac_valid) begin
      acc_sum   <= tree[LEVELS][0];
      acc_carry <= tree[LEVELS][1];
    end
  end

  // ==========================================================================
  // Final addition, rounding and saturation
  // ==========================================================================
  logic [HALF:0]         low_sum;
  logic [HALF-1:0]       high_sum;
  logic [ACC_BITS-1:0]   total;
  logic                  saturate_high;
  logic                  saturate_low;

  assign high_sum = acc_sum[ACC_BITS-1:HALF] + acc_carry[ACC_BITS-1:HALF] + HALF'(low_sum[HALF]);
  assign total = {high_sum, low_sum[HALF-1:0]};
  assign saturate_high = ~total[ACC_BITS-1] & (|total[ACC_BITS-2:SHIFT+23]);
  assign saturate_low = total[ACC_BITS-1] & ~(&total[ACC_BITS-2:SHIFT+23]);

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      low_sum <= '0;
      result  <= '0;
    end else if (clear) begin
      low_sum <= '0;
      result  <= '0;
    end else if (run) begin
      if (final_low) begin
        low_sum <= (HALF + 1)'(acc_sum[HALF-1:0]) + (HALF + 1)'(acc_carry[HALF-1:0]);
      end
      if (final_high) begin
        if (saturate_high) begin
          result <= 24'sh7FFFFF;
        end else if (saturate_low) begin
          result <= -24'sh800000;
        end else begin
          result <= total[SHIFT+23:SHIFT];
        end
      end
    end
  end

  // ==========================================================================
  // Centre outputs and hand-off to the CIC
  // ==========================================================================
  logic signed [23:0] first_hold;
  logic signed [23:0] third_hold;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      odd_hold   <= '0;
      first_hold <= '0;
      third_hold <= '0;
      hb_sample  <= '0;
      hb_valid   <= 1'b0;
    end else if (clear) begin
      odd_hold   <= '0;
      first_hold <= '0;
      third_hold <= '0;
      hb_sample  <= '0;
      hb_valid   <= 1'b0;
    end else if (run) begin
      if (capture_odd) begin
        odd_hold <= sample;
      end
      if (capture_first) begin
        first_hold <= sample;
      end
      if (capture_third) begin
        third_hold <= sample;
      end
      hb_valid <= out_load;
      if (out_load) begin
        case (out_select)
          2'd0:    hb_sample <= third_hold;
          2'd2:    hb_sample <= first_hold;
          default: hb_sample <= result;
        endcase
      end
    end
  end

endmodule
