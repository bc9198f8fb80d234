// ============================================================================
// ldg_tdm_rx_tb.sv
// TDM receiver against the model, bit clock 50 ppm slow
// ============================================================================

`timescale 1ns/1ps

module ldg_tdm_rx_tb;

  localparam int MAX_BITS  = 8192;
  localparam int MAX_SLOTS = 512;

  // 24.576 MHz less 50 ppm, asynchronous to clk
  localparam realtime BCLK_HALF = 20.3461;
  localparam realtime CLK_HALF  = 4.069;

  logic        clk = 1'b0;
  logic        clk_tdm = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_tdm_n = 1'b0;
  logic        run = 1'b0;
  logic        tdm_fs = 1'b0;
  logic        tdm_sd = 1'b0;
  logic        slot_valid;
  logic [1:0]  slot_chan;
  logic [23:0] slot_data;
  logic        frame_seen;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #3.3;
    forever #(BCLK_HALF) clk_tdm = ~clk_tdm;
  end

  ldg_tdm_rx dut (
    .clk_tdm    (clk_tdm),
    .rst_tdm_n  (rst_tdm_n),
    .tdm_fs     (tdm_fs),
    .tdm_sd     (tdm_sd),
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .run_early  (run),
    .slot_valid (slot_valid),
    .slot_chan  (slot_chan),
    .slot_data  (slot_data),
    .frame_seen (frame_seen)
  );

  logic [3:0]  bits [MAX_BITS];
  logic [27:0] expect_slot [MAX_SLOTS];
  logic [31:0] counts [2];

  int received = 0;
  int errors = 0;
  int bit_index = 0;
  logic seen_early = 1'b0;

  // --------------------------------------------------------------------------
  // Stream, run and resets on the falling bit-clock edge
  // --------------------------------------------------------------------------
  initial begin
    $readmemh("tests/cases/units/tdm_bits.hex", bits);
    $readmemh("tests/cases/units/tdm_expect.hex", expect_slot);
    $readmemh("tests/cases/units/tdm_counts.hex", counts);

    #100;
    rst_n     = 1'b1;
    rst_tdm_n = 1'b1;
    for (bit_index = 0; bit_index < int'(counts[0]); bit_index++) begin
      @(negedge clk_tdm);
      tdm_fs = bits[bit_index][3];
      tdm_sd = bits[bit_index][2];
      run    = bits[bit_index][1];
      if (bits[bit_index][0]) begin
        rst_tdm_n = 1'b0;
        #10;
        rst_tdm_n = 1'b1;
      end
      if (bit_index == 64) begin
        seen_early = frame_seen;
      end
      // clk-side reset alone while run is low
      if (bit_index == 1400) begin
        rst_n = 1'b0;
        #30;
        rst_n = 1'b1;
      end
    end
    @(negedge clk_tdm);
    run = 1'b0;
    repeat (64) @(posedge clk_tdm);

    if (received != int'(counts[1])) begin
      $display("%0d slots received, expected %0d", received, counts[1]);
      errors++;
    end
    if (seen_early || !frame_seen) begin
      $display("frame_seen %0d before the first frame, %0d at the end", seen_early, frame_seen);
      errors++;
    end
    if (errors == 0) begin
      $display("ldg_tdm_rx: %0d slots match the model", received);
      $display("UNIT PASS");
    end else begin
      $display("ldg_tdm_rx: %0d mismatches", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

  always @(posedge clk) begin
    if (slot_valid) begin
      if (received >= int'(counts[1]) || {2'b00, slot_chan, slot_data} !== expect_slot[received]) begin
        $display("slot %0d: channel %0d data %h, expected %h", received, slot_chan, slot_data, expect_slot[received]);
        errors++;
      end
      received++;
    end
  end

  initial begin
    #1000000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
