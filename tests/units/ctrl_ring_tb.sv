// ============================================================================
// ctrl_ring_tb.sv
// Unit testbench of the register ring
// ============================================================================

`timescale 1ns/1ps

module ctrl_ring_tb;

  import ldg_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic ring_clk = 1'b0;
  logic clk      = 1'b0;
  logic ring_rst_n;
  logic rst_n;

  always #25.0  ring_clk = ~ring_clk;
  always #4.069 clk      = ~clk;

  // ==========================================================================
  // Device
  // ==========================================================================
  logic        ring_sel = 1'b0;
  logic        ring_din = 1'b0;
  logic        ring_dout;
  logic        live_q;
  logic        running = 1'b0;
  logic        clearing = 1'b0;
  logic        bist_busy = 1'b0;
  logic        bist_end = 1'b0;
  logic [9:0]  bist_fail = 10'd0;
  logic        start_refused = 1'b0;
  logic [3:0]  overload = 4'd0;
  logic        tdm_frame_seen = 1'b0;
  logic [15:0] adapt_latency = 16'd0;
  logic        adapt_latency_valid = 1'b0;
  logic [31:0] sample_count = 32'h1234_5678;

  logic        tables_valid;
  logic        adapt_en;
  logic [3:0]  control_mute;
  logic [4:0]  lms_shift;
  logic [3:0]  window_log2;
  logic        cmd_start;
  logic        cmd_stop;
  logic        cmd_bist;
  logic        dp_reset_request;
  logic        tdm_reset_request;
  logic        fault;
  logic        mem_pending;
  logic [9:0]  mem_req;
  logic        mem_urgent;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [9:0]  mem_gnt;
  logic [63:0] rdata [10];

  ldg_ring dut (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .ring_sel            (ring_sel),
    .ring_din            (ring_din),
    .ring_dout           (ring_dout),
    .clk                 (clk),
    .rst_n               (rst_n),
    .run_clock_live      (live_q),
    .running             (running),
    .clearing            (clearing),
    .bist_busy           (bist_busy),
    .bist_end            (bist_end),
    .bist_fail           (bist_fail),
    .start_refused       (start_refused),
    .overload            (overload),
    .tdm_frame_seen      (tdm_frame_seen),
    .adapt_latency       (adapt_latency),
    .adapt_latency_valid (adapt_latency_valid),
    .adapt_late          (1'b0),
    .sample_count        (sample_count),
    .tables_valid        (tables_valid),
    .adapt_en            (adapt_en),
    .control_mute        (control_mute),
    .lms_shift           (lms_shift),
    .window_log2         (window_log2),
    .cmd_start           (cmd_start),
    .cmd_stop            (cmd_stop),
    .cmd_bist            (cmd_bist),
    .dp_reset_request    (dp_reset_request),
    .tdm_reset_request   (tdm_reset_request),
    .fault               (fault),
    .mem_pending         (mem_pending),
    .mem_req             (mem_req),
    .mem_urgent          (mem_urgent),
    .mem_we              (mem_we),
    .mem_addr            (mem_addr),
    .mem_wdata           (mem_wdata),
    .mem_gnt             (mem_gnt),
    .rdata_tone_sine     (rdata[0]),
    .rdata_corr_sine     (rdata[1]),
    .rdata_tone_param    (rdata[2]),
    .rdata_tone_state    (rdata[3]),
    .rdata_hist0         (rdata[4][31:0]),
    .rdata_hist1         (rdata[5][31:0]),
    .rdata_hist2         (rdata[6][31:0]),
    .rdata_hist3         (rdata[7][31:0]),
    .rdata_coef          (rdata[8][31:0]),
    .rdata_corr_acc      (rdata[9][47:0])
  );

  // ==========================================================================
  // Memory model
  // ==========================================================================
  // busy_level sets how often a lower-priority request is refused, as other
  // users would; an urgent request is always granted.
  int          errors = 0;
  int          busy_level = 0;
  logic [63:0] mem [10][256];
  logic [63:0] stage [10];
  logic [9:0]  read_q;
  logic        free;
  int          max_response_edges = 0;

  function automatic logic [63:0] width_mask(int m);
    if (m <= 3) return '1;
    if (m <= 8) return 64'h0000_0000_FFFF_FFFF;
    return 64'h0000_FFFF_FFFF_FFFF;
  endfunction

  always_ff @(posedge clk) begin
    free <= (busy_level == 0) || (($urandom % 100) >= busy_level);
  end

  always_comb begin
    mem_gnt = mem_req & {10{free | mem_urgent}};
  end

  always_ff @(posedge clk) begin
    live_q <= mem_pending;
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 10; m++) begin
      read_q[m] <= 1'b0;
      if (mem_gnt[m]) begin
        if (mem_we) begin
          mem[m][mem_addr] <= mem_wdata & width_mask(m);
        end else begin
          stage[m]  <= mem[m][mem_addr];
          read_q[m] <= 1'b1;
        end
      end
      if (read_q[m]) begin
        rdata[m] <= stage[m];
      end
    end
  end

  // The sine tables are written together or not at all
  always @(posedge clk) begin
    if (mem_req[0] & mem_req[1] & mem_we & (mem_gnt[0] != mem_gnt[1])) begin
      $display("ERROR: broadcast granted to one table only");
      errors++;
    end
    if ((|mem_req) & ~live_q) begin
      $display("ERROR: memory request while the gated clock is off");
      errors++;
    end
  end

  // ==========================================================================
  // Response deadline monitor
  // ==========================================================================
  int  edges_since_end = -1;
  logic outstanding_seen;

  always @(posedge ring_clk) begin
    // A host that breaks the gap is not held to the deadline
    if (dut.frame_end & ~dut.outstanding) begin
      edges_since_end = 1;
    end else if (ring_sel) begin
      edges_since_end = -1;
    end else if (edges_since_end > 0) begin
      edges_since_end++;
    end
    if ((edges_since_end > 0) & ~ring_sel & dut.ack_new) begin
      if (edges_since_end > max_response_edges) begin
        max_response_edges = edges_since_end;
      end
      if (edges_since_end > 16) begin
        $display("ERROR: response loaded at edge %0d after the frame end", edges_since_end);
        errors++;
      end
      edges_since_end = -1;
    end
  end

  // ==========================================================================
  // Host
  // ==========================================================================
  logic [79:0] last_response;

  task automatic shift_frame(input logic [79:0] tx, output logic [79:0] rx, input int gap);
    for (int k = 79; k >= 0; k--) begin
      @(negedge ring_clk);
      ring_sel = 1'b1;
      ring_din = tx[k];
      rx[k]    = ring_dout;
    end
    @(negedge ring_clk);
    ring_sel = 1'b0;
    ring_din = 1'b0;
    repeat (gap - 1) @(negedge ring_clk);
  endtask

  function automatic logic [79:0] make(input logic [3:0] cmd, input logic [3:0] target,
                                       input logic [7:0] addr, input logic [63:0] data);
    return {cmd, target, addr, data};
  endfunction

  // Sends a command, then a NOP, and returns the command's response
  task automatic transact(input logic [79:0] tx, output logic [79:0] rx);
    logic [79:0] discard;
    shift_frame(tx, discard, 16);
    shift_frame(make(CMD_NOP, 4'd0, 8'd0, 64'd0), rx, 16);
    last_response = rx;
  endtask

  task automatic expect_response(input string what, input logic [79:0] tx,
                                 input logic error, input logic [63:0] data);
    logic [79:0] rx;
    transact(tx, rx);
    if (rx[79] !== 1'b1 || rx[78] !== error || rx[77:76] !== 2'b00
        || rx[75:64] !== tx[75:64] || rx[63:0] !== data) begin
      $display("ERROR: %s: response %h, expected error %b data %h", what, rx, error, data);
      errors++;
    end
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [63:0] data);
    expect_response("register write", make(CMD_REG_WRITE, 4'd0, addr, data), 1'b0, 64'd0);
  endtask

  task automatic check(input string what, input logic condition);
    if (!condition) begin
      $display("ERROR: %s", what);
      errors++;
    end
  endtask

  // ==========================================================================
  // Command pulse counters
  // ==========================================================================
  int starts = 0;
  int stops = 0;
  int bists = 0;
  int dp_cycles = 0;
  int tdm_cycles = 0;

  always @(posedge clk) begin
    starts     += int'(cmd_start);
    stops      += int'(cmd_stop);
    bists      += int'(cmd_bist);
    dp_cycles  += int'(dp_reset_request);
    tdm_cycles += int'(tdm_reset_request);
  end

  task automatic clear_counts();
    starts = 0;
    stops = 0;
    bists = 0;
    dp_cycles = 0;
    tdm_cycles = 0;
  endtask

  // Event inputs for one clk cycle: 0..3 overload, 4 start_refused,
  // 5 adapt_latency_valid, 6 bist_end, 7 bist_busy
  task automatic pulse(input int which);
    @(negedge clk);
    case (which)
      4:       start_refused = 1'b1;
      5:       adapt_latency_valid = 1'b1;
      6:       bist_end = 1'b1;
      7:       bist_busy = 1'b1;
      default: overload[which] = 1'b1;
    endcase
    @(negedge clk);
    overload            = 4'd0;
    start_refused       = 1'b0;
    adapt_latency_valid = 1'b0;
    bist_end            = 1'b0;
    bist_busy           = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin : watchdog
    #20ms;
    $display("ERROR: watchdog");
    $finish;
  end

  initial begin
    logic [79:0] rx;
    logic [79:0] discard;

    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    for (int m = 0; m < 10; m++) begin
      rdata[m] = 64'd0;
      for (int a = 0; a < 256; a++) begin
        mem[m][a] = {$urandom, $urandom} & width_mask(m);
      end
    end
    #200;
    rst_n = 1'b1;
    #60;
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);

    // Registers
    check("shift register holds zeros after reset", ring_dout === 1'b0);
    expect_response("ID", make(CMD_REG_READ, 4'd5, REG_ID, 64'd0), 1'b0, CHIP_ID);
    reg_write(REG_SCRATCH, 64'hDEAD_BEEF_0123_4567);
    expect_response("SCRATCH", make(CMD_REG_READ, 4'd0, REG_SCRATCH, 64'd0), 1'b0, 64'hDEAD_BEEF_0123_4567);
    reg_write(REG_CONTROL, 64'hFFFF_FFFF_FFFF_FFFF);
    expect_response("CONTROL", make(CMD_REG_READ, 4'd0, REG_CONTROL, 64'd0), 1'b0, 64'h00FF_1F3F);
    check("control fields", tables_valid & adapt_en & (control_mute == 4'hF) & (lms_shift == 5'h1F) & (window_log2 == 4'hF));
    expect_response("SAMPLE_COUNT", make(CMD_REG_READ, 4'd0, REG_SAMPLE_COUNT, 64'd0), 1'b0, 64'h1234_5678);
    expect_response("COMMAND reads 0", make(CMD_REG_READ, 4'd0, REG_COMMAND, 64'd0), 1'b0, 64'd0);
    expect_response("NOP", make(CMD_NOP, 4'd3, 8'h21, 64'h55), 1'b0, 64'd0);

    // Errors
    expect_response("unknown command", make(4'd5, 4'd0, 8'd0, 64'd0), 1'b1, 64'd0);
    expect_response("unknown command 15", make(4'd15, 4'd0, 8'd0, 64'd0), 1'b1, 64'd0);
    expect_response("unknown register", make(CMD_REG_READ, 4'd0, 8'h08, 64'd0), 1'b1, 64'd0);
    expect_response("write to ID", make(CMD_REG_WRITE, 4'd0, REG_ID, 64'd1), 1'b1, 64'd0);
    expect_response("write to STATUS", make(CMD_REG_WRITE, 4'd0, REG_STATUS, 64'd1), 1'b1, 64'd0);
    expect_response("unknown target", make(CMD_MEM_READ, 4'd10, 8'd0, 64'd0), 1'b1, 64'd0);
    expect_response("target 2 address", make(CMD_MEM_READ, TGT_TONE_PARAM, 8'd64, 64'd0), 1'b1, 64'd0);
    expect_response("target 3 address", make(CMD_MEM_WRITE, TGT_TONE_STATE, 8'd200, 64'd0), 1'b1, 64'd0);
    expect_response("write to target 1", make(CMD_MEM_WRITE, TGT_CORR_SINE, 8'd0, 64'd0), 1'b1, 64'd0);

    // Memory reads and writes in IDLE
    for (int t = 0; t < 10; t++) begin
      logic [63:0] value;
      value = {$urandom, $urandom};
      if (t == 1) begin
        continue;
      end
      expect_response("memory write", make(CMD_MEM_WRITE, 4'(t), 8'd17, value), 1'b0, 64'd0);
      expect_response("memory read", make(CMD_MEM_READ, 4'(t), 8'd17, 64'd0), 1'b0, value & width_mask(t));
    end
    check("broadcast reached the reference table", mem[1][17] == mem[0][17]);
    expect_response("target 1 read", make(CMD_MEM_READ, TGT_CORR_SINE, 8'd17, 64'd0), 1'b0, mem[0][17]);

    // Integrator load: tone 10 is channel 1, harmonic k=1; tone 35 is channel 3, k=8
    mem[9][160] = 48'h0;
    expect_response("param write", make(CMD_MEM_WRITE, TGT_TONE_PARAM, 8'd10, 64'hA5C3_0000_0000_0001), 1'b0, 64'd0);
    check("in-phase integrator loaded", mem[9][160] == 64'h0000_A5C3_0000_0000);
    expect_response("state write", make(CMD_MEM_WRITE, TGT_TONE_STATE, 8'd35, 64'h8001_0000_0000_0002), 1'b0, 64'd0);
    check("quadrature integrator loaded", mem[9][207] == 64'h0000_8001_0000_0000);
    mem[9][144] = 64'd7;
    mem[9][145] = 64'd7;
    expect_response("fundamental write", make(CMD_MEM_WRITE, TGT_TONE_PARAM, 8'd0, 64'h7FFF_0000_0000_0003), 1'b0, 64'd0);
    expect_response("offset write", make(CMD_MEM_WRITE, TGT_TONE_STATE, 8'd40, 64'h1111_2222_3333_4444), 1'b0, 64'd0);
    check("no integrator load for a fundamental or an offset word", (mem[9][144] == 64'd7) & (mem[9][145] == 64'd7));

    // State rules
    running = 1'b1;
    expect_response("RUN: hist refused", make(CMD_MEM_READ, TGT_HIST2, 8'd1, 64'd0), 1'b1, 64'd0);
    expect_response("RUN: sine write refused", make(CMD_MEM_WRITE, TGT_SINE, 8'd1, 64'd0), 1'b1, 64'd0);
    expect_response("RUN: coef refused", make(CMD_MEM_READ, TGT_COEF, 8'd1, 64'd0), 1'b1, 64'd0);
    expect_response("RUN: accumulator write refused", make(CMD_MEM_WRITE, TGT_CORR_ACC, 8'd1, 64'd0), 1'b1, 64'd0);
    expect_response("RUN: accumulator read", make(CMD_MEM_READ, TGT_CORR_ACC, 8'd17, 64'd0), 1'b0, mem[9][17]);
    busy_level = 95;
    for (int i = 0; i < 6; i++) begin
      logic [63:0] value;
      value = {$urandom, $urandom};
      expect_response("RUN, busy: param write", make(CMD_MEM_WRITE, TGT_TONE_PARAM, 8'(9 * (i % 4) + 1 + i), value), 1'b0, 64'd0);
      expect_response("RUN, busy: param read", make(CMD_MEM_READ, TGT_TONE_PARAM, 8'(9 * (i % 4) + 1 + i), 64'd0), 1'b0, value);
    end
    busy_level = 0;
    running  = 1'b0;

    // A start that leaves IDLE while a command waits for its grant refuses it
    busy_level = 100;
    mem[5][3]  = 64'd0;
    fork
      expect_response("command overtaken by a start", make(CMD_MEM_WRITE, TGT_HIST1, 8'd3, 64'h77), 1'b1, 64'd0);
      begin
        do begin
          @(negedge clk);
        end while (dut.cstate_q != 3'd2);
        clearing = 1'b1;
      end
    join
    check("overtaken write not performed", mem[5][3] == 64'd0);
    busy_level = 0;
    clearing   = 1'b1;
    expect_response("CLEAR: refused", make(CMD_MEM_READ, TGT_TONE_PARAM, 8'd1, 64'd0), 1'b1, 64'd0);
    expect_response("CLEAR: registers served", make(CMD_REG_READ, 4'd0, REG_SCRATCH, 64'd0), 1'b0, 64'hDEAD_BEEF_0123_4567);
    clearing  = 1'b0;
    bist_busy = 1'b1;
    expect_response("BIST: refused", make(CMD_MEM_READ, TGT_CORR_ACC, 8'd1, 64'd0), 1'b1, 64'd0);
    check("BIST clears tables_valid", ~tables_valid);
    bist_busy = 1'b0;

    // Commands and their priorities
    clear_counts();
    reg_write(REG_COMMAND, 64'h01);
    reg_write(REG_COMMAND, 64'h03);
    reg_write(REG_COMMAND, 64'h05);
    reg_write(REG_COMMAND, 64'h07);
    check("start, stop and bist_start pulses", (starts == 1) & (stops == 2) & (bists == 1));
    clear_counts();
    reg_write(REG_CONTROL, 64'h1);
    reg_write(REG_COMMAND, 64'h17);
    check("dp_reset overrides", (starts == 0) & (stops == 0) & (bists == 0) & (dp_cycles == 16));
    check("dp_reset clears tables_valid", ~tables_valid);
    reg_write(REG_COMMAND, 64'h20);
    check("tdm_reset lasts 16 cycles", tdm_cycles == 16);

    // Sticky status
    pulse(2);
    pulse(4);
    adapt_latency = 16'd641;
    pulse(5);
    adapt_latency = 16'd300;
    pulse(5);
    expect_response("STATUS sticky", make(CMD_REG_READ, 4'd0, REG_STATUS, 64'd0), 1'b0,
                    64'h0000_0000_0000_0A90);
    check("fault follows overload", fault);
    expect_response("ADAPT_LATENCY", make(CMD_REG_READ, 4'd0, REG_ADAPT_LATENCY, 64'd0), 1'b0,
                    64'h0000_0000_0281_012C);

    // Overrun: a frame sent with too short a gap is dropped
    shift_frame(make(CMD_REG_WRITE, 4'd0, REG_SCRATCH, 64'h1), discard, 1);
    shift_frame(make(CMD_REG_WRITE, 4'd0, REG_SCRATCH, 64'h2), discard, 16);
    shift_frame(make(CMD_NOP, 4'd0, 8'd0, 64'd0), discard, 16);
    expect_response("dropped frame", make(CMD_REG_READ, 4'd0, REG_SCRATCH, 64'd0), 1'b0, 64'h1);
    expect_response("overrun flag", make(CMD_REG_READ, 4'd0, REG_STATUS, 64'd0), 1'b0, 64'h0000_0000_0000_0E90);

    // clear_status with an event in the same cycle keeps that bit
    fork
      reg_write(REG_COMMAND, 64'h08);
      begin
        do begin
          @(negedge clk);
        end while (!dut.clear_status);
        overload[1] = 1'b1;
        @(negedge clk);
        overload[1] = 1'b0;
      end
    join
    expect_response("STATUS after clear", make(CMD_REG_READ, 4'd0, REG_STATUS, 64'd0), 1'b0, 64'h0000_0000_0000_0050);
    expect_response("ADAPT_LATENCY cleared", make(CMD_REG_READ, 4'd0, REG_ADAPT_LATENCY, 64'd0), 1'b0, 64'd0);

    // BIST result
    bist_fail = 10'h204;
    pulse(6);
    expect_response("BIST_RESULT", make(CMD_REG_READ, 4'd0, REG_BIST_RESULT, 64'd0), 1'b0, 64'h204);
    expect_response("STATUS after BIST", make(CMD_REG_READ, 4'd0, REG_STATUS, 64'd0), 1'b0, 64'h0000_0000_0000_1058);
    pulse(7);
    expect_response("BIST_RESULT cleared at BIST start", make(CMD_REG_READ, 4'd0, REG_BIST_RESULT, 64'd0), 1'b0, 64'h0);

    // A frame cut by the ring reset is ignored
    fork
      shift_frame(make(CMD_REG_WRITE, 4'd0, REG_SCRATCH, 64'h99), discard, 16);
      begin
        repeat (40) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        rst_n      = 1'b0;
        #100;
        rst_n      = 1'b1;
        #150;
        ring_rst_n = 1'b1;
      end
    join
    shift_frame(make(CMD_NOP, 4'd0, 8'd0, 64'd0), rx, 16);
    check("no response to a frame cut by reset", rx[79] === 1'b0);
    expect_response("SCRATCH after reset", make(CMD_REG_READ, 4'd0, REG_SCRATCH, 64'd0), 1'b0, 64'h0);
    expect_response("first command after reset", make(CMD_REG_READ, 4'd0, REG_ID, 64'd0), 1'b0, CHIP_ID);

    $display("ctrl_ring: longest response %0d ring_clk edges after the frame end", max_response_edges);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
