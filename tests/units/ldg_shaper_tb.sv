// ============================================================================
// ldg_shaper_tb.sv
// Shared shaper against model vectors on four channels
// ============================================================================

`timescale 1ns/1ps

module ldg_shaper_tb;
  import ldg_pkg::NS_ORDER;
  import ldg_pkg::CHANNELS;

  localparam int MAX_LINES = 4096;
  localparam int CASES     = 4;

  logic                  clk;
  logic                  rst_n;
  logic                  run_early;
  logic                  clear_early;
  logic [9:0]            cyc_early;
  logic [3:0][25:0]      in_sample;
  logic [3:0]            overload_test;
  logic [3:0][5:0]       code;
  logic [3:0]            overload;

  ldg_shaper dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .run_early     (run_early),
    .clear_early   (clear_early),
    .cyc_early     (cyc_early),
    .in_sample     (in_sample),
    .overload_test (overload_test),
    .code          (code),
    .overload      (overload)
  );

  initial clk = 1'b0;
  always #4 clk = ~clk;

  // ==========================================================================
  // Vectors
  // ==========================================================================
  // Case 0 is a tone sweep, 1 an overload through the test input, 2 a small
  // tone and 3 a square wave with a burst of the test input.
  logic [31:0] stimulus [CASES][MAX_LINES];
  logic [7:0]  expected [CASES][MAX_LINES];
  int          count    [CASES];
  string       names    [CASES] = '{"a", "b", "c", "d"};
  int          errors;
  int          checked;
  int          trips    [CHANNELS];

  logic [31:0] stimulus_file [MAX_LINES];
  logic [7:0]  expected_file [MAX_LINES];

  task automatic load_cases();
    string path;

    for (int k = 0; k < CASES; k++) begin
      path = $sformatf("tests/cases/units/shaper_o%0d_%s_in.hex", NS_ORDER, names[k]);
      $readmemh(path, stimulus_file);
      path = $sformatf("tests/cases/units/shaper_o%0d_%s_exp.hex", NS_ORDER, names[k]);
      $readmemh(path, expected_file);
      stimulus[k] = stimulus_file;
      expected[k] = expected_file;
      count[k] = int'(stimulus[k][0]);
      if (count[k] <= 0 || count[k] > MAX_LINES - 3) begin
        $fatal(1, "bad vector count %0d in case %s", count[k], names[k]);
      end
    end
  endtask

  // ==========================================================================
  // One run
  // ==========================================================================
  // Channel c plays case (c + rotation) modulo 4 from a clear. The run stops
  // after limit codes, or when every case is done.
  task automatic run_cases(input int rotation, input int stall_rate, input int limit);
    int which [CHANNELS];
    int longest;
    int t;
    int j;
    int s;
    int last;
    bit stall;
    bit stall_next;

    longest = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      which[c] = (c + rotation) % CASES;
      if (count[which[c]] > longest) begin
        longest = count[which[c]];
      end
    end
    if (limit < longest + 2) begin
      longest = limit - 2;
    end

    // clear pulse between runs. The shaper registers run, clear and cyc on
    // arrival, so each is driven one cycle ahead of the cycle it belongs to.
    run_early = 1'b0;
    in_sample = '0;
    overload_test = '0;
    clear_early = 1'b1;
    @(posedge clk);
    #1;
    clear_early = 1'b0;
    repeat (3) @(posedge clk);
    #1;

    t = 0;
    last = 5 * (longest + 2);
    stall_next = ($urandom_range(0, 99) < stall_rate);
    run_early = ~stall_next;
    cyc_early = 10'd0;
    @(posedge clk);
    #1;
    while (t < last) begin
      stall = stall_next;
      stall_next = ($urandom_range(0, 99) < stall_rate);
      if (stall) begin
        run_early = ~stall_next;
        cyc_early = 10'(t % 640);
        @(posedge clk);
        #1;
        continue;
      end
      run_early = ~stall_next & (t + 1 < last);
      cyc_early = 10'((t + 1) % 640);

      // code j of every channel in the launch cycle 5j + 4
      if (t % 5 == 4) begin
        j = (t - 4) / 5;
        for (int c = 0; c < CHANNELS; c++) begin
          if (j < count[which[c]] + 2) begin
            checked++;
            if (code[c] !== expected[which[c]][j][5:0] || overload[c] !== expected[which[c]][j][6]) begin
              errors++;
              if (errors < 10) begin
                $display("MISMATCH channel %0d case %s code %0d: got %0d/%0b want %0d/%0b", c, names[which[c]], j,
                         code[c], overload[c], expected[which[c]][j][5:0], expected[which[c]][j][6]);
              end
            end
            if (overload[c] && expected[which[c]][j][6]) begin
              trips[c]++;
            end
          end
        end
      end

      // input s from cycle 5s + 6, as the CIC output
      @(posedge clk);
      #1;
      if (t % 5 == 0 && t >= 5) begin
        s = t / 5 - 1;
        for (int c = 0; c < CHANNELS; c++) begin
          if (s < count[which[c]]) begin
            in_sample[c] = stimulus[which[c]][s + 1][25:0];
            overload_test[c] = stimulus[which[c]][s + 1][26];
          end else begin
            in_sample[c] = '0;
            overload_test[c] = 1'b0;
          end
        end
      end
      t++;
    end
    run_early = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int detector;

    rst_n = 1'b0;
    run_early = 1'b0;
    clear_early = 1'b0;
    cyc_early = '0;
    in_sample = '0;
    overload_test = '0;
    errors = 0;
    checked = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      trips[c] = 0;
    end
    load_cases();
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // every rotation once, and a run stopped after its trips and restarted
    run_cases(0, 10, MAX_LINES);
    run_cases(1, 0, 150);
    run_cases(1, 0, MAX_LINES);
    run_cases(2, 30, MAX_LINES);
    run_cases(3, 10, MAX_LINES);

    // every channel must have seen its detector trip
    detector = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (trips[c] == 0) begin
        detector++;
        $display("MISMATCH channel %0d never reported an overload", c);
      end
    end
    if (errors == 0 && detector == 0 && checked > 0) begin
      $display("PASS ldg_shaper order %0d, %0d codes", NS_ORDER, checked);
    end else begin
      $display("FAIL ldg_shaper order %0d, %0d of %0d codes wrong", NS_ORDER, errors, checked);
      $fatal(1, "ldg_shaper mismatch");
    end
    $finish;
  end

endmodule
