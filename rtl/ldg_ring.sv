// ============================================================================
// ldg_ring.sv
// Register ring, command execution and register file
// ============================================================================

module ldg_ring
  import ldg_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_sel,
  input  logic        ring_din,
  output logic        ring_dout,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        run_clock_live,

  input  logic        running,
  input  logic        clearing,
  input  logic        bist_busy,
  input  logic        bist_end,
  input  logic [9:0]  bist_fail,
  input  logic        start_refused,
  input  logic [3:0]  overload,
  input  logic        tdm_frame_seen,
  input  logic [15:0] adapt_latency,
  input  logic        adapt_latency_valid,
  input  logic        adapt_late,
  input  logic [31:0] sample_count,

  output logic        tables_valid,
  output logic        adapt_en,
  output logic [3:0]  control_mute,
  output logic [4:0]  lms_shift,
  output logic [3:0]  window_log2,
  output logic [3:0]  overload_test,
  output logic        cmd_start,
  output logic        cmd_stop,
  output logic        cmd_bist,
  output logic        dp_reset_request,
  output logic        tdm_reset_request,
  output logic        fault,

  output logic        mem_pending,
  output logic [9:0]  mem_req,
  output logic        mem_urgent,
  input  logic        lms_term_busy,
  output logic        host_term_busy,
  output logic        mem_we,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [9:0]  mem_gnt,

  input  logic [63:0] rdata_tone_sine,
  input  logic [63:0] rdata_corr_sine,
  input  logic [63:0] rdata_tone_param,
  input  logic [63:0] rdata_tone_state,
  input  logic [31:0] rdata_hist0,
  input  logic [31:0] rdata_hist1,
  input  logic [31:0] rdata_hist2,
  input  logic [31:0] rdata_hist3,
  input  logic [31:0] rdata_coef,
  input  logic [47:0] rdata_corr_acc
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
  // Ring clock side
  // ==========================================================================
  logic [79:0] shift_q;
  logic [79:0] frame_q;
  logic        armed_q;
  logic        sel_q;
  logic        req_toggle_q;
  logic        ack_seen_q;
  logic        overrun_toggle_q;
  logic        ack_sync;
  logic        frame_end;
  logic        outstanding;
  logic        ack_new;

  logic [79:0] resp_q;
  logic        ack_toggle_q;

  ldg_sync u_sync_ack (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack_toggle_q),
    .q     (ack_sync)
  );

  // A frame counts only once ring_sel has been seen low after reset, so a
  // frame cut by a reset is ignored in full.
  assign frame_end   = ~ring_sel & sel_q;
  assign outstanding = (req_toggle_q != ack_seen_q);
  assign ack_new     = (ack_sync != ack_seen_q);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      armed_q <= 1'b0;
      sel_q   <= 1'b0;
    end else begin
      armed_q <= armed_q | ~ring_sel;
      sel_q   <= ring_sel & armed_q;
    end
  end

  // Shift while selected, and load a response only while ring_sel is low
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift_q    <= '0;
      ack_seen_q <= 1'b0;
    end else if (ring_sel & armed_q) begin
      shift_q <= {shift_q[78:0], ring_din};
    end else if (~ring_sel & ack_new) begin
      shift_q    <= resp_q;
      ack_seen_q <= ack_sync;
    end
  end

  assign ring_dout = shift_q[79];

  // A frame that ends while a command is outstanding is dropped
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_q          <= '0;
      req_toggle_q     <= 1'b0;
      overrun_toggle_q <= 1'b0;
    end else if (frame_end & outstanding) begin
      overrun_toggle_q <= ~overrun_toggle_q;
    end else if (frame_end) begin
      frame_q      <= shift_q;
      req_toggle_q <= ~req_toggle_q;
    end
  end

  // ==========================================================================
  // Clock side: command hand-off
  // ==========================================================================
  typedef enum logic [2:0] {
    CS_IDLE    = 3'd0,
    CS_DECODE  = 3'd1,
    CS_ISSUE   = 3'd2,
    CS_WAIT1   = 3'd3,
    CS_WAIT2   = 3'd4,
    CS_LOAD    = 3'd5,
    CS_RESPOND = 3'd6,
    CS_ACK     = 3'd7
  } cstate_t;

  (* fsm_encoding = "none" *)
  cstate_t     cstate_q;
  logic        req_sync;
  logic        req_seen_q;
  logic        overrun_sync;
  logic        overrun_seen_q;
  logic [79:0] cmd_q;

  ldg_sync u_sync_req (
    .clk   (clk),
    .rst_n (rst_local_n),
    .d     (req_toggle_q),
    .q     (req_sync)
  );

  ldg_sync u_sync_overrun (
    .clk   (clk),
    .rst_n (rst_local_n),
    .d     (overrun_toggle_q),
    .q     (overrun_sync)
  );

  logic [3:0]  cmd;
  logic [3:0]  target;
  logic [7:0]  addr;
  logic [63:0] data;

  assign cmd    = cmd_q[79:76];
  assign target = cmd_q[75:72];
  assign addr   = cmd_q[71:64];
  assign data   = cmd_q[63:0];

  // ==========================================================================
  // Register file
  // ==========================================================================
  logic        tables_valid_q;
  logic        adapt_en_q;
  logic [3:0]  mute_q;
  logic [4:0]  lms_shift_q;
  logic [3:0]  window_q;
  logic [3:0]  overload_test_q;
  logic [63:0] scratch_q;
  logic [3:0]  overload_q;
  logic        start_refused_q;
  logic        overrun_q;
  logic        adapt_late_q;
  logic        bist_done_q;
  logic [9:0]  bist_result_q;
  logic [15:0] latency_last_q;
  logic [15:0] latency_max_q;
  logic [4:0]  dp_count_q;
  logic [4:0]  tdm_count_q;
  logic        start_q;
  logic        stop_q;
  logic        bist_q;

  logic        reg_write;
  logic        write_control;
  logic        write_command;
  logic        clear_status;
  logic        overrun_event;
  logic        late_event;
  logic        bist_failed;
  logic [63:0] status_word;
  logic [63:0] reg_rdata;

  assign reg_write     = (cstate_q == CS_DECODE) & (cmd == CMD_REG_WRITE);
  assign write_control = reg_write & (addr == REG_CONTROL);
  assign write_command = reg_write & (addr == REG_COMMAND);
  assign clear_status  = write_command & data[3];
  assign overrun_event = (overrun_sync != overrun_seen_q);
  assign late_event    = adapt_late | (adapt_latency_valid & (adapt_latency > 16'(ADAPT_BOUND_CYCLES)));
  assign bist_failed   = |bist_result_q;

  // Control
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      tables_valid_q <= 1'b0;
      adapt_en_q     <= 1'b0;
      mute_q         <= 4'd0;
      lms_shift_q    <= 5'd0;
      window_q       <= 4'd0;
      overload_test_q <= 4'd0;
      scratch_q      <= 64'd0;
    end else begin
      if (write_control) begin
        adapt_en_q  <= data[1];
        mute_q      <= data[5:2];
        lms_shift_q <= data[12:8];
        window_q    <= data[19:16];
        overload_test_q <= data[23:20];
      end
      if (dp_reset_request | bist_busy) begin
        tables_valid_q <= 1'b0;
      end else if (write_control) begin
        tables_valid_q <= data[0];
      end
      if (reg_write & (addr == REG_SCRATCH)) begin
        scratch_q <= data;
      end
    end
  end

  // Command pulses; dp_reset overrides start, stop and bist_start, stop
  // overrides start and bist_start, and bist_start overrides start
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      start_q <= 1'b0;
      stop_q  <= 1'b0;
      bist_q  <= 1'b0;
    end else begin
      start_q <= write_command & data[0] & ~data[1] & ~data[2] & ~data[4];
      stop_q  <= write_command & data[1] & ~data[4];
      bist_q  <= write_command & data[2] & ~data[1] & ~data[4];
    end
  end

  // Soft reset pulses of 16 cycles
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      dp_count_q  <= 5'd0;
      tdm_count_q <= 5'd0;
    end else begin
      if (write_command & data[4]) begin
        dp_count_q <= 5'(SOFT_RESET_CYCLES);
      end else if (dp_count_q != 5'd0) begin
        dp_count_q <= dp_count_q - 5'd1;
      end
      if (write_command & data[5]) begin
        tdm_count_q <= 5'(SOFT_RESET_CYCLES);
      end else if (tdm_count_q != 5'd0) begin
        tdm_count_q <= tdm_count_q - 5'd1;
      end
    end
  end

  // Sticky status; an event in the cycle of clear_status keeps its bit. The
  // shaper holds its overload flag until the next start, so only its rising
  // edge sets the sticky bit, and clear_status can clear it.
  logic [3:0] overload_prev_q;
  logic [3:0] overload_rise;

  assign overload_rise = overload & ~overload_prev_q;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      overload_prev_q <= 4'd0;
      overload_q      <= 4'd0;
      start_refused_q <= 1'b0;
      overrun_q       <= 1'b0;
      adapt_late_q    <= 1'b0;
      overrun_seen_q  <= 1'b0;
    end else begin
      overload_prev_q <= overload;
      overload_q      <= (overload_q & ~{4{clear_status}}) | overload_rise;
      start_refused_q <= (start_refused_q & ~clear_status) | start_refused;
      overrun_q       <= (overrun_q & ~clear_status) | overrun_event;
      adapt_late_q    <= (adapt_late_q & ~clear_status) | late_event;
      overrun_seen_q  <= overrun_sync;
    end
  end

  // BIST results survive soft resets and clear at the next BIST start
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      bist_done_q   <= 1'b0;
      bist_result_q <= 10'd0;
    end else if (bist_busy) begin
      bist_done_q   <= 1'b0;
      bist_result_q <= 10'd0;
    end else if (bist_end) begin
      bist_done_q   <= 1'b1;
      bist_result_q <= bist_fail;
    end
  end

  // Adaptation latency
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      latency_last_q <= 16'd0;
      latency_max_q  <= 16'd0;
    end else if (adapt_latency_valid) begin
      latency_last_q <= adapt_latency;
      if (clear_status | (adapt_latency > latency_max_q)) begin
        latency_max_q <= adapt_latency;
      end
    end else if (clear_status) begin
      latency_last_q <= 16'd0;
      latency_max_q  <= 16'd0;
    end
  end

  assign tables_valid      = tables_valid_q;
  assign adapt_en          = adapt_en_q;
  assign control_mute      = mute_q;
  assign lms_shift         = lms_shift_q;
  assign window_log2       = window_q;
  assign overload_test     = overload_test_q;
  assign cmd_start         = start_q;
  assign cmd_stop          = stop_q;
  assign cmd_bist          = bist_q;
  assign dp_reset_request  = (dp_count_q != 5'd0);
  assign tdm_reset_request = (tdm_count_q != 5'd0);
  assign fault             = (|overload_q) | bist_failed;

  // Register read
  assign status_word = {50'd0,
                        tdm_frame_seen,
                        bist_failed,
                        adapt_late_q,
                        overrun_q,
                        start_refused_q,
                        overload_q,
                        fault,
                        bist_done_q,
                        bist_busy,
                        clearing,
                        running};

  always_comb begin
    case (addr)
      REG_ID:            reg_rdata = CHIP_ID;
      REG_CONTROL:       reg_rdata = {40'd0, overload_test_q, window_q, 3'd0, lms_shift_q, 2'd0, mute_q, adapt_en_q, tables_valid_q};
      REG_STATUS:        reg_rdata = status_word;
      REG_BIST_RESULT:   reg_rdata = {54'd0, bist_result_q};
      REG_ADAPT_LATENCY: reg_rdata = {32'd0, latency_max_q, latency_last_q};
      REG_SAMPLE_COUNT:  reg_rdata = {32'd0, sample_count};
      REG_SCRATCH:       reg_rdata = scratch_q;
      default:           reg_rdata = 64'd0;
    endcase
  end

  // ==========================================================================
  // Command decode
  // ==========================================================================
  logic        is_reg;
  logic        is_mem;
  logic        reg_error;
  logic        mem_error;
  logic        state_error;
  logic        decode_error;
  logic        write_cmd;
  logic        load_needed;
  logic [9:0]  select;
  logic [1:0]  load_channel;
  logic [3:0]  load_tone;
  logic [7:0]  load_addr;

  assign is_reg    = (cmd == CMD_REG_WRITE) | (cmd == CMD_REG_READ);
  assign is_mem    = (cmd == CMD_MEM_WRITE) | (cmd == CMD_MEM_READ);
  assign write_cmd = (cmd == CMD_MEM_WRITE);

  assign reg_error = (addr > REG_SCRATCH)
                   | ((cmd == CMD_REG_WRITE)
                      & (addr != REG_CONTROL) & (addr != REG_COMMAND) & (addr != REG_SCRATCH));

  // Targets 2 and 3 may be reached in RUN, and target 9 read. A command that
  // is still waiting for its grant when a start leaves IDLE is refused too,
  // so no ring access lands behind the clear sequence.
  assign state_error = clearing
                     | bist_busy
                     | (running & (target != TGT_TONE_PARAM) & (target != TGT_TONE_STATE)
                        & ((target != TGT_CORR_ACC) | write_cmd));

  assign mem_error = (target > TGT_CORR_ACC)
                   | (((target == TGT_TONE_PARAM) | (target == TGT_TONE_STATE)) & (addr > 8'd63))
                   | (write_cmd & (target == TGT_CORR_SINE))
                   | state_error;

  assign decode_error = (cmd > CMD_MEM_READ)
                      | (is_reg & reg_error)
                      | (is_mem & mem_error);

  always_comb begin
    select = 10'd0;
    if (target <= TGT_CORR_ACC) begin
      select[target] = 1'b1;
    end
    if (write_cmd & (target == TGT_SINE)) begin
      select[1] = 1'b1;
    end
  end

  // A host write of a harmonic's term also loads its LMS integrator
  always_comb begin
    if (addr >= 8'd27) begin
      load_channel = 2'd3;
      load_tone    = 4'(addr - 8'd27);
    end else if (addr >= 8'd18) begin
      load_channel = 2'd2;
      load_tone    = 4'(addr - 8'd18);
    end else if (addr >= 8'd9) begin
      load_channel = 2'd1;
      load_tone    = 4'(addr - 8'd9);
    end else begin
      load_channel = 2'd0;
      load_tone    = 4'(addr);
    end
  end

  assign load_needed = write_cmd
                     & ((target == TGT_TONE_PARAM) | (target == TGT_TONE_STATE))
                     & (addr < 8'(TONES))
                     & (load_tone != 4'd0);

  assign load_addr = 8'(INTEGRATOR_BASE)
                   + {2'd0, load_channel, 4'd0}
                   + {3'd0, load_tone - 4'd1, 1'b0}
                   + {7'd0, (target == TGT_TONE_STATE)};

  // ==========================================================================
  // Command execution
  // ==========================================================================
  logic [9:0]  remaining_q;
  logic        load_q;
  logic [7:0]  load_addr_q;
  logic [63:0] resp_data_q;
  logic        resp_error_q;
  logic [3:0]  wait_q;
  logic        issue_q;
  logic        term_wait_q;
  logic        load_state_q;
  logic [9:0]  granted;
  logic [63:0] mem_rdata;

  assign granted = mem_gnt & mem_req;

  always_comb begin
    case (target)
      TGT_SINE:       mem_rdata = rdata_tone_sine;
      TGT_CORR_SINE:  mem_rdata = rdata_corr_sine;
      TGT_TONE_PARAM: mem_rdata = rdata_tone_param;
      TGT_TONE_STATE: mem_rdata = rdata_tone_state;
      TGT_HIST0:      mem_rdata = {32'd0, rdata_hist0};
      TGT_HIST1:      mem_rdata = {32'd0, rdata_hist1};
      TGT_HIST2:      mem_rdata = {32'd0, rdata_hist2};
      TGT_HIST3:      mem_rdata = {32'd0, rdata_hist3};
      TGT_COEF:       mem_rdata = {32'd0, rdata_coef};
      default:        mem_rdata = {16'd0, rdata_corr_acc};
    endcase
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      cstate_q     <= CS_IDLE;
      req_seen_q   <= 1'b0;
      cmd_q        <= '0;
      remaining_q  <= 10'd0;
      load_q       <= 1'b0;
      load_addr_q  <= 8'd0;
      resp_data_q  <= 64'd0;
      resp_error_q <= 1'b0;
      resp_q       <= '0;
      ack_toggle_q <= 1'b0;
      wait_q       <= 4'd0;
      issue_q      <= 1'b0;
      term_wait_q  <= 1'b0;
      load_state_q <= 1'b0;
    end else begin
      case (cstate_q)
        CS_IDLE: begin
          if (req_sync != req_seen_q) begin
            req_seen_q <= req_sync;
            cmd_q      <= frame_q;
            cstate_q   <= CS_DECODE;
          end
        end

        CS_DECODE: begin
          resp_error_q <= decode_error;
          resp_data_q  <= 64'd0;
          remaining_q  <= select;
          load_q       <= load_needed;
          load_addr_q  <= load_addr;
          wait_q       <= 4'd0;
          issue_q      <= is_mem & ~decode_error;
          term_wait_q  <= is_mem & ~decode_error & load_needed;
          // A read above REG_SCRATCH is a decode error and reg_rdata is zero
          // there, so the read data does not wait for the error decode.
          if (cmd == CMD_REG_READ) begin
            resp_data_q <= reg_rdata;
          end
          if (is_mem & ~decode_error) begin
            cstate_q <= CS_ISSUE;
          end else begin
            cstate_q <= CS_RESPOND;
          end
        end

        CS_ISSUE: begin
          if (run_clock_live & (wait_q != 4'd15)) begin
            wait_q <= wait_q + 4'd1;
          end
          remaining_q <= remaining_q & ~granted;
          if ((granted == 10'd0) & state_error) begin
            resp_error_q <= 1'b1;
            issue_q      <= 1'b0;
            term_wait_q  <= 1'b0;
            cstate_q     <= CS_RESPOND;
          end else if ((remaining_q & ~granted) == 10'd0) begin
            wait_q      <= 4'd0;
            term_wait_q <= 1'b0;
            if (!write_cmd) begin
              issue_q  <= 1'b0;
              cstate_q <= CS_WAIT1;
            end else if (load_q) begin
              remaining_q  <= 10'd1 << TGT_CORR_ACC;
              load_state_q <= 1'b1;
              cstate_q     <= CS_LOAD;
            end else begin
              issue_q  <= 1'b0;
              cstate_q <= CS_RESPOND;
            end
          end
        end

        CS_WAIT1: begin
          cstate_q <= CS_WAIT2;
        end

        CS_WAIT2: begin
          resp_data_q <= mem_rdata;
          cstate_q    <= CS_RESPOND;
        end

        CS_LOAD: begin
          if (run_clock_live & (wait_q != 4'd15)) begin
            wait_q <= wait_q + 4'd1;
          end
          remaining_q <= remaining_q & ~granted;
          if ((remaining_q & ~granted) == 10'd0) begin
            issue_q      <= 1'b0;
            load_state_q <= 1'b0;
            cstate_q     <= CS_RESPOND;
          end
        end

        CS_RESPOND: begin
          resp_q   <= {1'b1, resp_error_q, 2'b00, target, addr, resp_data_q};
          cstate_q <= CS_ACK;
        end

        CS_ACK: begin
          ack_toggle_q <= ~ack_toggle_q;
          cstate_q     <= CS_IDLE;
        end

        default: begin
          issue_q      <= 1'b0;
          term_wait_q  <= 1'b0;
          load_state_q <= 1'b0;
          cstate_q     <= CS_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Term interlock with the LMS
  // ==========================================================================
  // A harmonic's term and its integrator are written as one unit against the
  // LMS. The ring takes the interlock only after a cycle in which the LMS was
  // not inside that update, and holds it until its integrator write is granted.
  logic host_term_busy_q;
  logic term_hold;

  assign term_hold = term_wait_q & ~host_term_busy_q;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      host_term_busy_q <= 1'b0;
    end else if (term_hold & ~lms_term_busy) begin
      host_term_busy_q <= 1'b1;
    end else if (cstate_q == CS_RESPOND) begin
      host_term_busy_q <= 1'b0;
    end
  end

  assign host_term_busy = host_term_busy_q;

  // ==========================================================================
  // Memory requests
  // ==========================================================================
  // Requests go out only when the coming edge reaches the gated branch. After
  // eight cycles without a grant the ring is raised above the correlator and
  // the LMS, so the response meets its deadline under any traffic. The issue
  // and load flags are registers of their own and not decoded from cstate_q,
  // because the request feeds every arbiter's priority chain in the same
  // cycle and the load flag selects 72 address and data bits.
  assign mem_pending = (cstate_q == CS_ISSUE)
                     | (cstate_q == CS_WAIT1)
                     | (cstate_q == CS_WAIT2)
                     | (cstate_q == CS_LOAD);

  assign mem_req    = remaining_q & {10{issue_q & run_clock_live & ~term_hold}};
  assign mem_urgent = wait_q[3];
  assign mem_we     = write_cmd;
  assign mem_addr   = load_state_q ? load_addr_q : addr;
  assign mem_wdata  = load_state_q ? {16'd0, data[63:48], 32'd0} : data;

endmodule
