// ============================================================================
// ldg_tb_ring.svh
// Register ring host with response checking
// ============================================================================

  // ==========================================================================
  // Host timing
  // ==========================================================================
  // Inputs change 10 ns after the rising edge, inside the 0 to 20 ns input
  // delay. ring_dout is read 10 ns before the next rising edge, after its
  // 20 ns output delay.
  localparam real RING_DRIVE_NS  = 10.0;
  localparam real RING_SAMPLE_NS = 40.0;
  localparam int  RING_GAP_EDGES = 16;

  typedef struct {
    bit          check;
    logic [79:0] value;
    logic [79:0] mask;
    string       label;
  } ring_expect_t;

  ring_expect_t ring_expected[$];
  bit           ring_suspend = 1'b0;
  bit           ring_on_clk  = 1'b0;
  logic [79:0]  ring_last_response = 80'd0;
  int           ring_gap_edges = RING_GAP_EDGES;
  longint       ring_frame_count = 0;

  function automatic logic [79:0] ring_reply(input logic error, input logic [3:0] target,
                                             input logic [7:0] addr, input logic [63:0] data);
    return {1'b1, error, 2'b00, target, addr, data};
  endfunction

  // In shift and capture the ring flops run on clk, so the host follows clk
  // with the capture mode's port timing (inputs at 40% of the period, outputs
  // strobed a fifth of the period ahead of the next edge).
  task automatic ring_edge();
    if (ring_on_clk)
      @(posedge clk);
    else
      @(posedge ring_clk);
  endtask

  function automatic real ring_drive_ns();
    return ring_on_clk ? 0.4 * clk_ns : RING_DRIVE_NS;
  endfunction

  function automatic real ring_sample_ns();
    return ring_on_clk ? 0.8 * clk_ns : RING_SAMPLE_NS;
  endfunction

  // ==========================================================================
  // One frame
  // ==========================================================================
  // The frame is shifted at the 80 rising edges after the one that starts
  // it, then ring_sel stays low for the gap, counting the frame end edge.
  // The response of the previous frame is read while this one shifts in.
  task automatic ring_shift(input logic [79:0] frame, output logic [79:0] response);
    for (int bit_index = 79; bit_index >= 0; bit_index--) begin
      ring_edge();
      #(ring_drive_ns());
      ring_sel = 1'b1;
      ring_din = frame[bit_index];
      #(ring_sample_ns() - ring_drive_ns());
      response[bit_index] = ring_dout;
    end
    ring_edge();
    #(ring_drive_ns());
    ring_sel = 1'b0;
    ring_din = 1'b0;
    repeat (ring_gap_edges - 1)
      ring_edge();
    ring_frame_count++;
  endtask

  // ==========================================================================
  // Pipelined command with its expected response
  // ==========================================================================
  task automatic ring_cmd(input logic [3:0] cmd, input logic [3:0] target, input logic [7:0] addr,
                          input logic [63:0] data, input bit check, input logic [79:0] value,
                          input logic [79:0] mask, input string label);
    ring_expect_t previous;
    logic [79:0]  response;

    ring_shift({cmd, target, addr, data}, response);
    ring_last_response = response;
    if (ring_expected.size() > 0) begin
      previous = ring_expected.pop_front();
      if (!ring_suspend && previous.check && ((response ^ previous.value) & previous.mask) != 80'd0)
        fail($sformatf("ring response %020h, expected %020h under mask %020h (%s)",
                       response, previous.value, previous.mask, previous.label));
    end
    ring_expected.push_back('{check, value, mask, label});
  endtask

  // After a ring reset the next frame reads the zeroed shift register.
  task automatic ring_forget();
    ring_suspend = 1'b0;
    ring_expected.delete();
    ring_expected.push_back('{1'b1, 80'd0, {80{1'b1}}, "shift register after reset"});
  endtask

  task automatic ring_nop();
    ring_cmd(CMD_NOP, 4'd0, 8'd0, 64'd0, 1'b1, ring_reply(1'b0, 4'd0, 8'd0, 64'd0), {80{1'b1}}, "NOP");
  endtask

  // expect an error response with zero data
  task automatic ring_refused(input logic [3:0] cmd, input logic [3:0] target, input logic [7:0] addr,
                              input logic [63:0] data, input string label);
    ring_cmd(cmd, target, addr, data, 1'b1, ring_reply(1'b1, target, addr, 64'd0), {80{1'b1}}, label);
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================
  task automatic reg_write(input logic [7:0] addr, input logic [63:0] data);
    ring_cmd(CMD_REG_WRITE, 4'd0, addr, data, 1'b1, ring_reply(1'b0, 4'd0, addr, 64'd0), {80{1'b1}},
             $sformatf("REG_WRITE %02h", addr));
  endtask

  task automatic reg_check(input logic [7:0] addr, input logic [63:0] value, input logic [63:0] mask);
    ring_cmd(CMD_REG_READ, 4'd0, addr, 64'd0, 1'b1, ring_reply(1'b0, 4'd0, addr, value), {16'hFFFF, mask},
             $sformatf("REG_READ %02h", addr));
  endtask

  // A blocking read sends a NOP behind the read to fetch its response.
  task automatic reg_read(input logic [7:0] addr, output logic [63:0] data);
    ring_cmd(CMD_REG_READ, 4'd0, addr, 64'd0, 1'b1, ring_reply(1'b0, 4'd0, addr, 64'd0), {16'hFFFF, 64'd0},
             $sformatf("REG_READ %02h", addr));
    ring_nop();
    data = ring_last_response[63:0];
  endtask

  task automatic command(input logic [63:0] bits);
    reg_write(REG_COMMAND, bits);
  endtask

  // ==========================================================================
  // Memories
  // ==========================================================================
  function automatic logic [63:0] mem_mask(input logic [3:0] target);
    case (target)
      MEM_SINE, MEM_CORR_SINE, MEM_PARAM, MEM_STATE: return {64{1'b1}};
      MEM_ACC:                                       return {16'd0, {48{1'b1}}};
      default:                                       return {32'd0, {32{1'b1}}};
    endcase
  endfunction

  function automatic int mem_words(input logic [3:0] target);
    return (target == MEM_PARAM || target == MEM_STATE) ? 64 : 256;
  endfunction

  task automatic mem_write(input logic [3:0] target, input logic [7:0] addr, input logic [63:0] data);
    ring_cmd(CMD_MEM_WRITE, target, addr, data, 1'b1, ring_reply(1'b0, target, addr, 64'd0), {80{1'b1}},
             $sformatf("MEM_WRITE %0d:%02h", target, addr));
  endtask

  // Reads return zeros above the memory's width, so the whole word is checked.
  task automatic mem_check(input logic [3:0] target, input logic [7:0] addr, input logic [63:0] value,
                           input logic [63:0] mask);
    ring_cmd(CMD_MEM_READ, target, addr, 64'd0, 1'b1,
             ring_reply(1'b0, target, addr, value & mem_mask(target)),
             {16'hFFFF, mask | ~mem_mask(target)}, $sformatf("MEM_READ %0d:%02h", target, addr));
  endtask

  task automatic mem_read(input logic [3:0] target, input logic [7:0] addr, output logic [63:0] data);
    ring_cmd(CMD_MEM_READ, target, addr, 64'd0, 1'b1, ring_reply(1'b0, target, addr, 64'd0),
             {16'hFFFF, ~mem_mask(target)}, $sformatf("MEM_READ %0d:%02h", target, addr));
    ring_nop();
    data = ring_last_response[63:0];
  endtask

  // ==========================================================================
  // Status
  // ==========================================================================
  task automatic read_status(output logic [63:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // Poll STATUS until one bit takes a value, failing after a time limit.
  task automatic wait_status(input int bit_index, input logic value, input real limit_ns, input string label);
    logic [63:0] status;
    realtime     deadline;
    deadline = $realtime + limit_ns;
    forever begin
      read_status(status);
      if (status[bit_index] === value)
        break;
      if ($realtime > deadline) begin
        fail($sformatf("STATUS[%0d] not %0b after %0.1f us (%s), STATUS %016h",
                       bit_index, value, limit_ns / 1000.0, label, status));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Command lists from the case files
  // ==========================================================================
  // One inbound frame a line, every one a write that must be accepted. The
  // list ends at the first line left unread.
  localparam int          FRAMES_MAX = 1024;
  localparam logic [79:0] FRAME_NONE = {80{1'b1}};
  logic [79:0] case_frames [0:FRAMES_MAX-1];

  task automatic ring_play(input string path);
    int count;
    for (int index = 0; index < FRAMES_MAX; index++)
      case_frames[index] = FRAME_NONE;
    $readmemh(path, case_frames);
    count = 0;
    while (count < FRAMES_MAX && case_frames[count] !== FRAME_NONE)
      count++;
    if (count == 0)
      fail($sformatf("%s holds no frames", path));
    for (int index = 0; index < count; index++)
      ring_cmd(case_frames[index][79:76], case_frames[index][75:72], case_frames[index][71:64],
               case_frames[index][63:0], 1'b1,
               ring_reply(1'b0, case_frames[index][75:72], case_frames[index][71:64], 64'd0), {80{1'b1}},
               $sformatf("%s line %0d", path, index + 1));
  endtask
