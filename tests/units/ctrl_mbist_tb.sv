// ============================================================================
// ctrl_mbist_tb.sv
// Unit testbench of the memory BIST on the kit macro models
// ============================================================================

`timescale 1ns/1ps

module ctrl_mbist_tb;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #4.069 clk = ~clk;

  // ==========================================================================
  // BIST controller
  // ==========================================================================
  logic        request = 1'b0;
  logic        done;
  logic        func_hold;
  logic        bist_en;
  logic        bist_men_256;
  logic        bist_men_64;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic [9:0]  fail;
  logic [63:0] dout [10];

  ldg_mbist dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .request         (request),
    .done            (done),
    .func_hold       (func_hold),
    .bist_en         (bist_en),
    .bist_men_256    (bist_men_256),
    .bist_men_64     (bist_men_64),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .dout_tone_sine  (dout[0]),
    .dout_corr_sine  (dout[1]),
    .dout_tone_param (dout[2]),
    .dout_tone_state (dout[3]),
    .dout_hist0      (dout[4][31:0]),
    .dout_hist1      (dout[5][31:0]),
    .dout_hist2      (dout[6][31:0]),
    .dout_hist3      (dout[7][31:0]),
    .dout_coef       (dout[8][31:0]),
    .dout_corr_acc   (dout[9][47:0]),
    .fail            (fail)
  );

  // ==========================================================================
  // Functional traffic through one arbiter per macro
  // ==========================================================================
  // Random requests keep arriving during BIST, as a stalled user would
  logic [9:0]  traffic_req;
  logic [9:0]  traffic_we;
  logic [7:0]  traffic_addr;
  logic [63:0] traffic_wdata;
  logic [9:0]  gnt;
  logic [9:0]  en;
  logic [9:0]  we;
  logic [7:0]  addr [10];
  logic [63:0] wdata [10];
  logic [63:0] wmask [10];
  logic [63:0] rdata [10];
  logic        traffic_on = 1'b1;

  always_ff @(posedge clk) begin
    traffic_req   <= traffic_on ? 10'($urandom) : 10'd0;
    traffic_we    <= 10'($urandom);
    traffic_addr  <= 8'($urandom % 64);
    traffic_wdata <= {$urandom, $urandom};
  end

  for (genvar m = 0; m < 10; m++) begin : g_arb
    ldg_mem_arb #(.USERS(1), .AW(8), .DW(64)) u_arb (
      .clk       (clk),
      .rst_n     (rst_n),
      .req       (traffic_req[m]),
      .we        (traffic_we[m]),
      .addr      (traffic_addr),
      .wdata     (traffic_wdata),
      .wmask     ({64{1'b1}}),
      .hold      (func_hold),
      .gnt       (gnt[m]),
      .mem_en    (en[m]),
      .mem_we    (we[m]),
      .mem_addr  (addr[m]),
      .mem_wdata (wdata[m]),
      .mem_wmask (wmask[m])
    );
  end

  // ==========================================================================
  // Macros
  // ==========================================================================
  ldg_sram_256x64 u_tone_sine (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .en (en[0]), .we (we[0]), .addr (addr[0]), .wdata (wdata[0]),
    .wmask (wmask[0]), .rdata (rdata[0]), .bist_en (bist_en), .bist_men (bist_men_256),
    .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr), .bist_data (bist_data),
    .bist_dout (dout[0])
  );

  ldg_sram_256x64 u_corr_sine (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .en (en[1]), .we (we[1]), .addr (addr[1]), .wdata (wdata[1]),
    .wmask (wmask[1]), .rdata (rdata[1]), .bist_en (bist_en), .bist_men (bist_men_256),
    .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr), .bist_data (bist_data),
    .bist_dout (dout[1])
  );

  ldg_sram_64x64 u_tone_param (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .en (en[2]), .we (we[2]), .addr (addr[2][5:0]), .wdata (wdata[2]),
    .wmask (wmask[2]), .rdata (rdata[2]), .bist_en (bist_en), .bist_men (bist_men_64),
    .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr[5:0]), .bist_data (bist_data),
    .bist_dout (dout[2])
  );

  ldg_sram_64x64 u_tone_state (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .en (en[3]), .we (we[3]), .addr (addr[3][5:0]), .wdata (wdata[3]),
    .wmask (wmask[3]), .rdata (rdata[3]), .bist_en (bist_en), .bist_men (bist_men_64),
    .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr[5:0]), .bist_data (bist_data),
    .bist_dout (dout[3])
  );

  for (genvar h = 0; h < 4; h++) begin : g_hist
    ldg_sram_256x32 u_hist (
      .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .en (en[4 + h]), .we (we[4 + h]), .addr (addr[4 + h]),
      .wdata (wdata[4 + h][31:0]), .wmask (wmask[4 + h][31:0]), .rdata (rdata[4 + h][31:0]),
      .bist_en (bist_en), .bist_men (bist_men_256), .bist_wen (bist_wen), .bist_ren (bist_ren),
      .bist_addr (bist_addr), .bist_data (bist_data),
      .bist_dout (dout[4 + h][31:0])
    );
    assign dout[4 + h][63:32]  = 32'd0;
    assign rdata[4 + h][63:32] = 32'd0;
  end

  ldg_sram_256x32 u_coef (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .en (en[8]), .we (we[8]), .addr (addr[8]), .wdata (wdata[8][31:0]),
    .wmask (wmask[8][31:0]), .rdata (rdata[8][31:0]), .bist_en (bist_en), .bist_men (bist_men_256),
    .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr), .bist_data (bist_data),
    .bist_dout (dout[8][31:0])
  );
  assign dout[8][63:32]  = 32'd0;
  assign rdata[8][63:32] = 32'd0;

  ldg_sram_256x48 u_corr_acc (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .en (en[9]), .we (we[9]), .addr (addr[9]), .wdata (wdata[9][47:0]),
    .wmask (wmask[9][47:0]), .rdata (rdata[9][47:0]), .bist_en (bist_en), .bist_men (bist_men_256),
    .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr), .bist_data (bist_data),
    .bist_dout (dout[9][47:0])
  );
  assign dout[9][63:48]  = 16'd0;
  assign rdata[9][63:48] = 16'd0;

  // ==========================================================================
  // Enable exclusion monitor
  // ==========================================================================
  // Every functional and BIST enable must be low in the cycle before and the
  // cycle after each change of the BIST enable, as the macro pins see them
  // behind the wrappers' BIST port registers
  int   errors = 0;
  int   bist_cycles = 0;
  logic bist_en_q = 1'b0;
  logic any_men_q = 1'b0;
  logic changed_q = 1'b0;
  logic any_men;
  logic macro_bist_en;

  assign macro_bist_en = u_coef.bist_en_q;
  assign any_men       = (|en) | u_coef.bist_men_q | u_tone_param.bist_men_q;

  always @(posedge clk) begin
    if ((macro_bist_en != bist_en_q) & (any_men | any_men_q)) begin
      $display("ERROR: a macro enable is high next to a BIST enable change");
      errors++;
    end
    if (changed_q & any_men) begin
      $display("ERROR: a macro enable is high in the cycle after a BIST enable change");
      errors++;
    end
    if (bist_men_64 & (bist_addr[7:6] != 2'b00)) begin
      $display("ERROR: 64-word macro enabled at address %0d", bist_addr);
      errors++;
    end
    changed_q   <= (macro_bist_en != bist_en_q);
    bist_en_q   <= macro_bist_en;
    any_men_q   <= any_men;
    bist_cycles += int'(macro_bist_en);
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================
  task automatic check(input string what, input logic condition);
    if (!condition) begin
      $display("ERROR: %s", what);
      errors++;
    end
  endtask

  task automatic run_bist(input string what, input logic [9:0] expected);
    int guard;
    guard = 0;
    @(negedge clk);
    request = 1'b1;
    while (!done && guard < 10000) begin
      @(negedge clk);
      guard++;
    end
    check({what, ": BIST ends"}, done);
    if (fail !== expected) begin
      $display("ERROR: %s: fail %b, expected %b", what, fail, expected);
      errors++;
    end
    request = 1'b0;
    repeat (3) @(negedge clk);
    check({what, ": functional ports released"}, ~func_hold & ~bist_en);
  endtask

  // Waits until the march reaches an element and address, then runs the body
  task automatic wait_march(input int element, input int address);
    while (!((dut.phase_q == 3'd3) && (dut.element_q == 3'(element)) && (dut.address_q == 8'(address)))) begin
      @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin : watchdog
    #2ms;
    $display("ERROR: watchdog");
    $finish;
  end

  initial begin
    #50;
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    // Clean run, started under functional traffic
    run_bist("clean run", 10'd0);
    check("March C- takes 10 operations per word", (bist_cycles > 2560) && (bist_cycles < 2600));

    // A cell of u_tone_param flipped after the first element: r0 of element 1
    fork
      run_bist("cell flip in u_tone_param", 10'b00_0000_0100);
      begin
        wait_march(1, 0);
        u_tone_param.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[5][17] = 1'b1;
      end
    join

    // The top word of u_tone_state and a cell of u_corr_acc flipped in the
    // descending elements
    fork
      run_bist("cell flips in u_tone_state and u_corr_acc", 10'b10_0000_1000);
      begin
        wait_march(3, 200);
        u_tone_state.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[63][63] = 1'b1;
        u_corr_acc.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[100][47] = 1'b1;
      end
    join

    // A history cell flipped in the last element only
    fork
      run_bist("cell flip in u_hist2", 10'b00_0100_0000);
      begin
        wait_march(5, 10);
        g_hist[2].u_hist.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[200][0] = 1'b1;
      end
    join

    // A clean run clears the previous result
    run_bist("second clean run", 10'd0);

    // Functional access after BIST: write then read with latency 2
    traffic_on = 1'b0;
    repeat (3) @(negedge clk);
    force traffic_req = 10'b00_0000_0001;
    force traffic_we = 10'b00_0000_0001;
    force traffic_addr = 8'd3;
    force traffic_wdata = 64'h0123_4567_89AB_CDEF;
    @(negedge clk);
    force traffic_we = 10'b00_0000_0000;
    @(negedge clk);
    release traffic_req;
    release traffic_we;
    release traffic_addr;
    release traffic_wdata;
    repeat (2) @(negedge clk);
    check("functional read after BIST", rdata[0] == 64'h0123_4567_89AB_CDEF);

    if (errors == 0) begin
      $display("ctrl_mbist: March C- on ten macros, four injected faults found, enable exclusion held");
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
