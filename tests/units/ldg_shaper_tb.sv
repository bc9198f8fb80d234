// ============================================================================
// ldg_shaper_tb.sv
// Shaper against model vectors, with stalls and clears
// ============================================================================

`timescale 1ns/1ps

module ldg_shaper_tb;
  import ldg_pkg::NS_ORDER;

  localparam int MAX_LINES = 4096;

  logic       clk;
  logic       rst_n;
  logic       run;
  logic       clear;
  logic [9:0] cyc;
  logic [25:0] in_sample;
  logic       overload_test;
  logic [5:0] code;
  logic       overload;

  ldg_shaper dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .run           (run),
    .clear         (clear),
    .cyc           (cyc),
    .in_sample     (in_sample),
    .overload_test (overload_test),
    .code          (code),
    .overload      (overload)
  );

  initial clk = 1'b0;
  always #4 clk = ~clk;

  logic [31:0] stimulus [MAX_LINES];
  logic [7:0]  expected [MAX_LINES];
  int          errors;
  int          checked;

  task automatic run_case(input string name, input int stall_rate);
    int count;
    int t;
    int j;
    int s;
    string path;

    path = $sformatf("tests/cases/units/shaper_o%0d_%s_in.hex", NS_ORDER, name);
    $readmemh(path, stimulus);
    path = $sformatf("tests/cases/units/shaper_o%0d_%s_exp.hex", NS_ORDER, name);
    $readmemh(path, expected);
    count = int'(stimulus[0]);
    if (count <= 0 || count > MAX_LINES - 3) begin
      $fatal(1, "bad vector count %0d in case %s", count, name);
    end

    // clear pulse between runs
    run = 1'b0;
    in_sample = '0;
    overload_test = 1'b0;
    @(posedge clk);
    #1;
    clear = 1'b1;
    @(posedge clk);
    #1;
    clear = 1'b0;
    repeat (3) @(posedge clk);
    #1;

    t = 0;
    while (t < 5 * (count + 2)) begin
      if ($urandom_range(0, 99) < stall_rate) begin
        run = 1'b0;
        @(posedge clk);
        #1;
        continue;
      end
      run = 1'b1;
      cyc = 10'(t % 640);
      if (t % 5 == 4) begin
        j = (t - 4) / 5;
        checked++;
        if (code !== expected[j][5:0] || overload !== expected[j][6]) begin
          errors++;
          if (errors < 10) begin
            $display("MISMATCH case %s code %0d: got %0d/%0b want %0d/%0b", name, j, code, overload, expected[j][5:0], expected[j][6]);
          end
        end
      end
      @(posedge clk);
      #1;
      if (t % 5 == 0 && t >= 5) begin
        s = t / 5 - 1;
        if (s < count) begin
          in_sample = stimulus[s + 1][25:0];
          overload_test = stimulus[s + 1][26];
        end
      end
      t++;
    end
    run = 1'b0;
  endtask

  initial begin
    rst_n = 1'b0;
    run = 1'b0;
    clear = 1'b0;
    cyc = '0;
    in_sample = '0;
    overload_test = 1'b0;
    errors = 0;
    checked = 0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    run_case("a", 10);
    run_case("b", 0);
    run_case("c", 30);
    if (errors == 0 && checked > 0) begin
      $display("PASS ldg_shaper order %0d, %0d codes", NS_ORDER, checked);
    end else begin
      $display("FAIL ldg_shaper order %0d, %0d of %0d codes wrong", NS_ORDER, errors, checked);
      $fatal(1, "ldg_shaper mismatch");
    end
    $finish;
  end

endmodule
