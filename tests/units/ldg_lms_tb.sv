// ============================================================================
// ldg_lms_tb.sv
// LMS updater against the model, bit for bit
// ============================================================================

`timescale 1ns/1ps

module ldg_lms_tb;

  localparam int MAX_EVENTS = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        run = 1'b0;
  logic        run_early = 1'b0;
  logic        adapt_en = 1'b0;
  logic [4:0]  lms_shift = '0;
  logic        end_valid = 1'b0;
  logic [1:0]  end_chan = '0;
  logic        end_bank = 1'b0;
  logic [15:0] end_age = '0;

  logic        acc_req;
  logic        acc_we;
  logic [7:0]  acc_addr;
  logic [47:0] acc_wdata;
  logic [47:0] acc_wmask;
  logic        acc_gnt;
  logic [47:0] acc_rdata;
  logic        param_req;
  logic        param_we;
  logic [5:0]  param_addr;
  logic [63:0] param_wdata;
  logic [63:0] param_wmask;
  logic        param_gnt;
  logic        state_req;
  logic        state_we;
  logic [5:0]  state_addr;
  logic [63:0] state_wdata;
  logic [63:0] state_wmask;
  logic        state_gnt;
  logic [15:0] adapt_latency;
  logic        latency_valid;
  logic        adapt_late;
  logic        host_term_busy = 1'b0;
  logic        lms_term_busy;

  always #4.069 clk = ~clk;

  // The unit registers run on arrival, so the bench drives the early copy and
  // keeps its own run one cycle later, as the unit sees it.
  always_ff @(posedge clk) begin
    run <= run_early;
  end

  ldg_lms dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .run_early     (run_early),
    .adapt_en      (adapt_en),
    .lms_shift     (lms_shift),
    .end_valid     (end_valid),
    .end_chan      (end_chan),
    .end_bank      (end_bank),
    .end_age       (end_age),
    .acc_req       (acc_req),
    .acc_we        (acc_we),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_wmask     (acc_wmask),
    .acc_gnt       (acc_gnt),
    .acc_rdata     (acc_rdata),
    .param_req     (param_req),
    .param_we      (param_we),
    .param_addr    (param_addr),
    .param_wdata   (param_wdata),
    .param_wmask   (param_wmask),
    .param_gnt     (param_gnt),
    .state_req     (state_req),
    .state_we      (state_we),
    .state_addr    (state_addr),
    .state_wdata   (state_wdata),
    .state_wmask   (state_wmask),
    .state_gnt     (state_gnt),
    .host_term_busy (host_term_busy),
    .lms_term_busy (lms_term_busy),
    .adapt_latency (adapt_latency),
    .latency_valid (latency_valid),
    .adapt_late    (adapt_late)
  );

  // --------------------------------------------------------------------------
  // Memories with grants withheld at random, as by higher-priority users
  // --------------------------------------------------------------------------
  logic [47:0] acc_mem [256];
  logic [63:0] param_mem [64];
  logic [63:0] state_mem [64];
  logic [47:0] acc_expect [256];
  logic [63:0] param_expect [64];
  logic [63:0] state_expect [64];
  logic [63:0] events [MAX_EVENTS];
  logic [31:0] counts [2];
  logic [2:0]  busy;
  logic [47:0] acc_pipe;
  int unsigned seed = 3;

  always_ff @(posedge clk) begin
    busy[0] <= ($urandom(seed) % 3) == 0;
    busy[1] <= ($urandom(seed + 7) % 4) == 0;
    busy[2] <= ($urandom(seed + 13) % 2) == 0;
    seed    <= seed + 1;
  end

  assign acc_gnt   = acc_req & ~busy[0];
  assign param_gnt = param_req & ~busy[1];
  assign state_gnt = state_req & ~busy[2];

  always_ff @(posedge clk) begin
    acc_pipe  <= (acc_gnt & ~acc_we) ? acc_mem[acc_addr] : 48'hBAD0_BAD0_BAD0;
    acc_rdata <= acc_pipe;
    if (acc_gnt & acc_we) begin
      acc_mem[acc_addr] <= (acc_mem[acc_addr] & ~acc_wmask) | (acc_wdata & acc_wmask);
    end
    if (param_gnt & param_we) begin
      param_mem[param_addr] <= (param_mem[param_addr] & ~param_wmask) | (param_wdata & param_wmask);
    end
    if (state_gnt & state_we) begin
      state_mem[state_addr] <= (state_mem[state_addr] & ~state_wmask) | (state_wdata & state_wmask);
    end
  end

  // --------------------------------------------------------------------------
  // Host term sequences, as the ring runs them
  // --------------------------------------------------------------------------
  // A sequence starts only in a cycle after lms_term_busy was seen low and
  // holds host_term_busy for its two accesses. No LMS access may fall inside.
  int host_hold = 0;
  int host_sequences = 0;
  int host_inside = 0;
  int overlaps = 0;
  int updating = 0;

  always_ff @(posedge clk) begin
    if (host_hold > 1) begin
      host_hold <= host_hold - 1;
    end else if (host_hold == 1) begin
      host_hold      <= 0;
      host_term_busy <= 1'b0;
    end else if (run && !lms_term_busy && ($urandom(seed + 29) % 8) == 0) begin
      host_term_busy <= 1'b1;
      host_hold      <= 2 + int'($urandom(seed + 31) % 5);
      host_sequences <= host_sequences + 1;
      if (updating > 0) begin
        host_inside <= host_inside + 1;
      end
    end
    if (host_term_busy && (acc_req || param_req || state_req)) begin
      overlaps <= overlaps + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Window-end events
  // --------------------------------------------------------------------------
  int cycle = 0;
  int next_event = 0;
  int latencies = 0;
  int late = 0;
  int max_latency = 0;
  int errors = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always_ff @(posedge clk) begin
    end_valid <= 1'b0;
    if (run && next_event < int'(counts[0]) && int'(events[next_event][63:32]) == cycle) begin
      end_valid  <= 1'b1;
      end_chan   <= events[next_event][31:30];
      end_bank   <= events[next_event][29];
      end_age    <= events[next_event][23:8];
      lms_shift  <= events[next_event][5:1];
      adapt_en   <= events[next_event][0];
      next_event <= next_event + 1;
    end
    if (end_valid && adapt_en && !latency_valid) begin
      updating <= updating + 1;
    end else if (latency_valid && !(end_valid && adapt_en)) begin
      updating <= updating - 1;
    end
    if (latency_valid) begin
      latencies <= latencies + 1;
      if (int'(adapt_latency) > max_latency) begin
        max_latency <= int'(adapt_latency);
      end
    end
    if (adapt_late) begin
      late <= late + 1;
    end
  end

  initial begin
    $readmemh("tests/cases/units/lms_acc.hex", acc_mem);
    $readmemh("tests/cases/units/lms_param.hex", param_mem);
    $readmemh("tests/cases/units/lms_state.hex", state_mem);
    $readmemh("tests/cases/units/lms_acc_expect.hex", acc_expect);
    $readmemh("tests/cases/units/lms_param_expect.hex", param_expect);
    $readmemh("tests/cases/units/lms_state_expect.hex", state_expect);
    $readmemh("tests/cases/units/lms_events.hex", events);
    $readmemh("tests/cases/units/lms_counts.hex", counts);

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    run_early <= 1'b1;
    wait (next_event == int'(counts[0]));
    repeat (1500) @(posedge clk);
    run_early <= 1'b0;
    @(posedge clk);

    for (int w = 0; w < 256; w++) begin
      if (acc_mem[w] !== acc_expect[w]) begin
        $display("acc word %0d: %h, expected %h", w, acc_mem[w], acc_expect[w]);
        errors++;
      end
    end
    for (int w = 0; w < 64; w++) begin
      if (param_mem[w] !== param_expect[w]) begin
        $display("param word %0d: %h, expected %h", w, param_mem[w], param_expect[w]);
        errors++;
      end
      if (state_mem[w] !== state_expect[w]) begin
        $display("state word %0d: %h, expected %h", w, state_mem[w], state_expect[w]);
        errors++;
      end
    end
    if (latencies != int'(counts[1]) || late != 0) begin
      $display("%0d latency reports (%0d late), expected %0d", latencies, late, counts[1]);
      errors++;
    end
    if (overlaps != 0 || host_inside == 0) begin
      $display("host term sequences: %0d, %0d during updates, %0d LMS accesses inside one", host_sequences, host_inside, overlaps);
      errors++;
    end
    if (errors == 0) begin
      $display("ldg_lms: %0d updates match the model, latency up to %0d cycles, %0d host term sequences (%0d during updates) kept apart",
               latencies, max_latency, host_sequences, host_inside);
      $display("UNIT PASS");
    end else begin
      $display("ldg_lms: %0d mismatches", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
