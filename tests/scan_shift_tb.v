// ============================================================================
// scan_shift_tb.v
// Scan shift through every chain of the chip netlist
// ============================================================================
`timescale 1ns/10ps

module scan_shift_tb;

  localparam real HALF_PERIOD = 20.0;
  localparam integer CHAINS   = 4;
  localparam integer FLUSH    = 32;
  localparam integer WORD     = 64;
  localparam integer MAX_BITS = 32768;

  reg        clk       = 1'b0;
  reg        rst_n     = 1'b1;
  reg        test_mode = 1'b1;
  reg        scan_en   = 1'b1;
  reg  [3:0] scan_in   = 4'b0000;

  wire [5:0] dac0_d;
  wire [5:0] dac1_d;
  wire [5:0] dac2_d;
  wire [5:0] dac3_d;
  wire       dac_clk_e;
  wire       dac_clk_s;
  wire       ring_dout;
  wire [3:0] scan_out;
  wire       stat_run;
  wire       stat_fault;

  ldg_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .trig       (1'b0),
    .tdm_bclk   (1'b0),
    .tdm_fs     (1'b0),
    .tdm_sd     (1'b0),
    .ring_clk   (1'b0),
    .ring_sel   (1'b0),
    .ring_din   (1'b0),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .dac0_d     (dac0_d),
    .dac1_d     (dac1_d),
    .dac2_d     (dac2_d),
    .dac3_d     (dac3_d),
    .dac_clk_e  (dac_clk_e),
    .dac_clk_s  (dac_clk_s),
    .ring_dout  (ring_dout),
    .scan_out   (scan_out),
    .stat_run   (stat_run),
    .stat_fault (stat_fault)
  );

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Each chain gets a 0011 flush followed by random bits, long enough that
  // every chain compares FLUSH + WORD bits at its scan output.
  reg     [MAX_BITS-1:0] stream [0:CHAINS-1];
  integer length [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer given0;
  integer given1;
  integer given2;
  integer given3;
  integer seed = 1;
  integer longest = 0;
  integer total;
  integer chain;
  integer cycle;
  integer position;
  integer failures = 0;

  initial begin
    if (!$value$plusargs("length0=%d", given0) || !$value$plusargs("length1=%d", given1) ||
        !$value$plusargs("length2=%d", given2) || !$value$plusargs("length3=%d", given3)) begin
      $display("FAIL  scan shift: chain lengths +length0 to +length3 are not given");
      $fatal(1);
    end
    length[0] = given0;
    length[1] = given1;
    length[2] = given2;
    length[3] = given3;
    if ($value$plusargs("seed=%d", seed)) ;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 1) begin
        $display("FAIL  scan shift: chain %0d has length %0d", chain, length[chain]);
        $fatal(1);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    total = longest + FLUSH + WORD;
    if (total > MAX_BITS) begin
      $display("FAIL  scan shift: %0d shift cycles exceed the testbench's %0d", total, MAX_BITS);
      $fatal(1);
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      compared[chain] = 0;
      errors[chain]   = 0;
      for (position = 0; position < total; position = position + 1)
        stream[chain][position] = (position < FLUSH) ? position[1] : $random(seed);
    end

    // ========================================================================
    // Shift
    // ========================================================================
    // Data is driven with the clock low and scan outputs are sampled just
    // before the next bit is driven. After rising edge k the last flop of a
    // chain of length L holds bit k - L + 1.
    for (cycle = 0; cycle < total; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = stream[chain][cycle];
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        position = cycle - length[chain] + 1;
        if (position >= 0) begin
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== stream[chain][position]) begin
            if (errors[chain] < 5)
              $display("chain %0d: bit %0d left as %b, expected %b", chain, position,
                       scan_out[chain], stream[chain][position]);
            errors[chain] = errors[chain] + 1;
          end
        end
      end
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("      chain %0d: %0d flops, %0d bits compared, %0d mismatches",
               chain, length[chain], compared[chain], errors[chain]);
      if (errors[chain] > 0 || compared[chain] < FLUSH + WORD) failures = failures + 1;
    end
    if (failures > 0) begin
      $display("FAIL  scan shift: %0d of %0d chains lost or altered the pattern", failures, CHAINS);
      $fatal(1);
    end
    $display("PASS  scan shift: %0d chains shift a flush and a random word intact at 25 MHz", CHAINS);
    $finish;
  end

endmodule
