// ============================================================================
// ldg_corr_lookup_tb.sv
// Correlator table lookup against the interpolation formula
// ============================================================================

`timescale 1ns/1ps

module ldg_corr_lookup_tb;

  localparam int TONES        = 9;
  localparam int WARM_SLOTS   = 8;
  localparam int SLOT_SPACING = 160;
  localparam int FIRST_SLOT   = 200;
  localparam int RANDOM_PAIRS = 256;
  localparam int EDGE_PAIRS   = 192;

  localparam int CORNERS [10] = '{16'h0000, 16'h0001, 16'h0002, 16'h00FF, 16'h0100,
                                  16'h7FFF, 16'h8000, 16'hFF00, 16'hFFFE, 16'hFFFF};

  // i, F, v, s, c, F2, y, m
  localparam longint KNOWN [8] = '{174, 48543, 235168253, 794207, 4434, 35956, 235754096, 7367316};

  logic       clk         = 1'b0;
  logic       rst_n       = 1'b0;
  logic       run         = 1'b0;
  logic       run_early   = 1'b0;
  logic       clear_early = 1'b0;
  logic [9:0] cyc_early   = '0;

  // run as the unit sees it, one cycle later
  always_ff @(posedge clk) begin
    run <= run_early;
    if (run_early) begin
      cyc_early <= (cyc_early == 10'd639) ? 10'd0 : cyc_early + 10'd1;
    end
  end

  logic        slot_valid;
  logic [1:0]  slot_chan;
  logic [23:0] slot_data;

  logic        sine_req;
  logic [7:0]  sine_addr;
  logic [63:0] sine_rdata;
  logic        param_req;
  logic [5:0]  param_addr;
  logic [63:0] param_rdata;
  logic        state_req;
  logic [5:0]  state_addr;
  logic [63:0] state_rdata;
  logic        acc_req;
  logic        acc_we;
  logic [7:0]  acc_addr;
  logic [47:0] acc_wdata;
  logic [47:0] acc_wmask;
  logic [47:0] acc_rdata;
  logic        end_valid;
  logic [1:0]  end_chan;
  logic        end_bank;
  logic [15:0] end_age;

  always #4.069 clk = ~clk;

  ldg_corr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .run_early   (run_early),
    .clear_early (clear_early),
    .cyc_early   (cyc_early),
    .slot_valid  (slot_valid),
    .slot_chan   (slot_chan),
    .slot_data   (slot_data),
    .window_log2 (3'd1),
    .sine_req    (sine_req),
    .sine_addr   (sine_addr),
    .sine_gnt    (sine_req),
    .sine_rdata  (sine_rdata),
    .param_req   (param_req),
    .param_addr  (param_addr),
    .param_gnt   (param_req),
    .param_rdata (param_rdata),
    .state_req   (state_req),
    .state_addr  (state_addr),
    .state_gnt   (state_req),
    .state_rdata (state_rdata),
    .acc_req     (acc_req),
    .acc_we      (acc_we),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_wmask   (acc_wmask),
    .acc_gnt     (acc_req),
    .acc_rdata   (acc_rdata),
    .end_valid   (end_valid),
    .end_chan    (end_chan),
    .end_bank    (end_bank),
    .end_age     (end_age)
  );

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------
  // Every increment and loop-phase offset is zero, so each reference phase
  // is bits 47:16 of the stored phase and the lookups land on the chosen pairs.
  logic [63:0] param_mem [64];
  logic [63:0] state_mem [64];
  logic [63:0] sine_mem  [256];
  logic [47:0] acc_mem   [256];

  logic [63:0] param_pipe;
  logic [63:0] state_pipe;
  logic [63:0] sine_pipe;
  logic        sine_read;
  logic [47:0] acc_pipe;

  always_ff @(posedge clk) begin
    param_pipe  <= param_req ? param_mem[param_addr] : 64'hDEAD_BEEF_DEAD_BEEF;
    param_rdata <= param_pipe;
    state_pipe  <= state_req ? state_mem[state_addr] : 64'hDEAD_BEEF_DEAD_BEEF;
    state_rdata <= state_pipe;
    // the sine wrapper holds its read data until the next read
    sine_pipe   <= sine_req ? sine_mem[sine_addr] : 64'hDEAD_BEEF_DEAD_BEEF;
    sine_read   <= sine_req;
    if (sine_read) begin
      sine_rdata <= sine_pipe;
    end
    acc_pipe    <= (acc_req & ~acc_we) ? acc_mem[acc_addr] : 48'hBAD0_BAD0_BAD0;
    acc_rdata   <= acc_pipe;
    if (acc_req & acc_we) begin
      acc_mem[acc_addr] <= (acc_mem[acc_addr] & ~acc_wmask) | (acc_wdata & acc_wmask);
    end
  end

  // --------------------------------------------------------------------------
  // Interpolation formula
  // --------------------------------------------------------------------------
  function automatic longint square_of(input longint frac);
    return (frac * frac) >> 16;
  endfunction

  function automatic longint interpolate(input logic [7:0] entry, input longint frac);
    longint value;
    longint slope;
    longint curvature;
    value     = longint'(sine_mem[entry][63:36]);
    slope     = longint'(sine_mem[entry][35:14]);
    curvature = longint'(sine_mem[entry][13:0]);
    return value + ((slope * frac) >> 16) - ((curvature * square_of(frac)) >> 16);
  endfunction

  function automatic logic [22:0] magnitude_of(input logic [23:0] pair);
    return 23'((interpolate(pair[23:16], longint'(pair[15:0])) + 16) >> 5);
  endfunction

  // --------------------------------------------------------------------------
  // Lookup plan
  // --------------------------------------------------------------------------
  // A tone's cosine looks up the mirror (255 - i, 65535 - F) of its sine,
  // so planned marks both.
  logic [23:0] pairs  [$];
  logic [47:0] phases [$];
  bit          planned [int];
  logic [63:0] draw_state = 64'h2545_F491_4F6C_DD1D;

  task automatic draw(output logic [31:0] value);
    draw_state = draw_state ^ (draw_state << 13);
    draw_state = draw_state ^ (draw_state >> 7);
    draw_state = draw_state ^ (draw_state << 17);
    value      = draw_state[63:32];
  endtask

  task automatic plan_pair(input logic [7:0] entry, input logic [15:0] frac);
    if (!planned.exists(int'({entry, frac}))) begin
      planned[int'({entry, frac})]  = 1'b1;
      planned[int'(~{entry, frac})] = 1'b1;
      pairs.push_back({entry, frac});
    end
  endtask

  task automatic plan_entry(input logic [7:0] entry);
    logic [31:0] random;
    longint      slope;
    longint      curvature;
    longint      rounding;
    bit          slope_low;
    bit          square_low;
    bit          curvature_low;

    // corners
    foreach (CORNERS[n]) begin
      plan_pair(entry, 16'(CORNERS[n]));
    end

    // rounding edges
    // A term one off its floor changes m only where (y + 16) mod 32 is 0 or
    // 31, and a product just above a multiple of 2^16 is the likeliest to
    // come out one low. Those fractions are all taken, other edges at random.
    slope     = longint'(sine_mem[entry][35:14]);
    curvature = longint'(sine_mem[entry][13:0]);
    for (longint frac = 0; frac < 65536; frac++) begin
      rounding      = (interpolate(entry, frac) + 16) & 31;
      slope_low     = ((slope * frac) & 64'hFFFF) < 256;
      square_low    = ((frac * frac) & 64'hFFFF) < 256;
      curvature_low = ((curvature * square_of(frac)) & 64'hFFFF) < 256;
      draw(random);
      if (rounding == 0 && slope_low) begin
        plan_pair(entry, 16'(frac));
      end else if (rounding == 31 && (square_low || curvature_low)) begin
        plan_pair(entry, 16'(frac));
      end else if ((rounding == 0 || rounding == 31) && random[11:0] < 12'(EDGE_PAIRS)) begin
        plan_pair(entry, 16'(frac));
      end
    end

    // random fractions
    for (int n = 0; n < RANDOM_PAIRS; n++) begin
      draw(random);
      plan_pair(entry, random[15:0]);
    end
  endtask

  task automatic check_known();
    logic [7:0] entry;
    longint     frac;
    longint     square;
    longint     y;
    entry  = 8'(KNOWN[0]);
    frac   = KNOWN[1];
    square = square_of(frac);
    y      = interpolate(entry, frac);
    if (longint'(sine_mem[entry][63:36]) != KNOWN[2] || longint'(sine_mem[entry][35:14]) != KNOWN[3]
        || longint'(sine_mem[entry][13:0]) != KNOWN[4] || square != KNOWN[5] || y != KNOWN[6]
        || longint'(magnitude_of({entry, 16'(frac)})) != KNOWN[7]) begin
      $display("ldg_corr_lookup: i %0d F %0d gives v %0d s %0d c %0d F2 %0d y %0d m %0d, expected %0d %0d %0d %0d %0d %0d",
               entry, frac, sine_mem[entry][63:36], sine_mem[entry][35:14], sine_mem[entry][13:0], square, y,
               magnitude_of({entry, 16'(frac)}), KNOWN[2], KNOWN[3], KNOWN[4], KNOWN[5], KNOWN[6], KNOWN[7]);
      $display("UNIT FAIL");
      $finish;
    end
  endtask

  task automatic build_plan();
    logic [31:0] random;
    logic [1:0]  quadrant;
    logic [23:0] code;

    // known pair first
    plan_pair(8'(KNOWN[0]), 16'(KNOWN[1]));
    for (int entry = 0; entry < 256; entry++) begin
      plan_entry(8'(entry));
    end

    // whole slots
    while (pairs.size() % TONES != 0) begin
      pairs.push_back(pairs[0]);
    end

    // Quadrants 1 and 3 invert p[23:0], so the stored code is inverted there.
    foreach (pairs[n]) begin
      draw(random);
      quadrant = random[1:0];
      code     = quadrant[0] ? ~pairs[n] : pairs[n];
      phases.push_back({quadrant, code, random[31:10]});
    end
  endtask

  // --------------------------------------------------------------------------
  // Slot hand-off and tone phases
  // --------------------------------------------------------------------------
  // Each channel's first slot arms its window and its second wraps it, and
  // neither issues a lookup.
  int cycle      = 0;
  int slot_count = 0;
  int slot_next  = 0;
  int tone_base;

  always_ff @(posedge clk) begin
    if (run) begin
      cycle <= cycle + 1;
    end
  end

  always_comb begin
    slot_valid = run && slot_next < slot_count && cycle == FIRST_SLOT + SLOT_SPACING * slot_next;
    slot_chan  = 2'(slot_next);
    slot_data  = 24'(32'h5A5A5A * slot_next);
    tone_base  = TONES * (slot_next - WARM_SLOTS);
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      slot_next <= slot_next + 1;
      for (int k = 0; k < TONES; k++) begin
        if (slot_next >= WARM_SLOTS) begin
          state_mem[TONES * slot_chan + k] <= {16'd0, phases[tone_base + k]};
        end else if (k == 0 && slot_next < WARM_SLOTS / 2) begin
          state_mem[TONES * slot_chan + k] <= 64'h0000_FFFF_0000_0000;
        end else begin
          state_mem[TONES * slot_chan + k] <= '0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lookup check
  // --------------------------------------------------------------------------
  // The entry and fraction are taken in the read cycle, and the magnitude
  // seven cycles later, when lookup_valid[7] marks the same lookup.
  logic [23:0] issued [$];
  logic [23:0] address;
  logic [23:0] pair;
  logic [46:0] expected;
  logic [46:0] observed;
  int          checked    = 0;
  int          hann_count = 0;
  int          errors     = 0;

  always @(posedge clk) begin
    if (dut.lookup_valid[0]) begin
      issued.push_back({dut.lookup_index, dut.lookup_frac});
    end
    if (dut.lookup_valid[7]) begin
      if (issued.size() == 0) begin
        $display("magnitude without a table read at cycle %0d", cycle);
        errors++;
      end else begin
        address = issued.pop_front();
        if (dut.lookup_pipe[7].hann) begin
          hann_count++;
        end else begin
          if (checked < 2 * pairs.size()) begin
            pair     = (checked % 2 == 0) ? pairs[checked / 2] : ~pairs[checked / 2];
            expected = {pair, magnitude_of(pair)};
          end else begin
            expected = 'x;
          end
          observed = {address, dut.magnitude};
          if (checked == 0) begin
            $display("known pair: i %0d F %0d m %0d, expected i %0d F %0d m %0d",
                     observed[46:39], observed[38:23], observed[22:0], expected[46:39], expected[38:23], expected[22:0]);
          end
          if (observed !== expected) begin
            if (errors < 10) begin
              $display("lookup %0d (slot %0d, tone %0d, %0s): i %0d F %0d m %0d, expected i %0d F %0d m %0d",
                       checked, WARM_SLOTS + checked / (2 * TONES), (checked / 2) % TONES, (checked % 2 == 0) ? "sine" : "cosine",
                       observed[46:39], observed[38:23], observed[22:0], expected[46:39], expected[38:23], expected[22:0]);
            end
            errors++;
          end
          checked++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    $readmemh("tests/cases/sine_table.hex", sine_mem);
    for (int w = 0; w < 64; w++) begin
      param_mem[w] = '0;
      state_mem[w] = '0;
    end
    for (int w = 0; w < 256; w++) begin
      acc_mem[w] = '0;
    end
    check_known();
    build_plan();
    slot_count = WARM_SLOTS + pairs.size() / TONES;

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    clear_early <= 1'b1;
    @(posedge clk);
    clear_early <= 1'b0;
    run_early <= 1'b1;
    wait (slot_next == slot_count);
    repeat (400) @(posedge clk);
    run_early <= 1'b0;
    @(posedge clk);

    if (checked != 2 * pairs.size()) begin
      $display("%0d sum lookups, expected %0d", checked, 2 * pairs.size());
      errors++;
    end
    if (hann_count != slot_count - WARM_SLOTS) begin
      $display("%0d weight lookups, expected %0d", hann_count, slot_count - WARM_SLOTS);
      errors++;
    end
    if (issued.size() != 0) begin
      $display("%0d table reads without a magnitude", issued.size());
      errors++;
    end
    if (errors == 0) begin
      $display("ldg_corr_lookup: %0d lookups of %0d (i, F) pairs in %0d slots match the formula",
               checked, planned.size(), slot_count - WARM_SLOTS);
      $display("UNIT PASS");
    end else begin
      $display("ldg_corr_lookup: %0d mismatches in %0d lookups of %0d (i, F) pairs", errors, checked, planned.size());
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #40000000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
