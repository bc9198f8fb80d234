// ============================================================================
// ldg_tb_runs.svh
// Test sequences selected by +test
// ============================================================================

  // ==========================================================================
  // Case data
  // ==========================================================================
  real   case_info [string];
  string case_dir;

  task automatic read_case(input string name);
    int    file;
    string line;
    string key;
    real   value;
    case_dir = {"tests/cases/", name};
    case_info.delete();
    file = $fopen({case_dir, "/info.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s/info.txt", case_dir));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      if ($sscanf(line, "%s %f", key, value) == 2)
        case_info[key] = value;
    end
    $fclose(file);
  endtask

  function automatic real info(input string key);
    if (!case_info.exists(key)) begin
      fail($sformatf("%s/info.txt has no %s", case_dir, key));
      return 0.0;
    end
    return case_info[key];
  endfunction

  function automatic longint info_int(input string key);
    return longint'(info(key));
  endfunction

  // ==========================================================================
  // Clock grid
  // ==========================================================================
  function automatic realtime next_edge(input real phase, input real period, input realtime after);
    longint count;
    count = longint'((after - phase) / period);
    while (phase + count * period <= after)
      count++;
    while (count > 0 && phase + (count - 1) * period > after)
      count--;
    return phase + count * period;
  endfunction

  function automatic realtime next_ring_edge(input realtime after);
    return next_edge(ring_phase_ns, ring_ns, after);
  endfunction

  function automatic realtime next_clk_edge(input realtime after);
    return next_edge(clk_phase_ns, clk_ns, after);
  endfunction

  task automatic wait_until(input realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  task automatic wait_clk(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  // A frame started now ends at this edge.
  function automatic realtime frame_end_if_started_now();
    return next_ring_edge($realtime) + 81.0 * ring_ns;
  endfunction

  // Call just ahead of ring_cmd so that its frame end edge falls within one
  // ring_clk period ahead of `when`.
  task automatic ring_align_end(input realtime when);
    realtime call;
    call = when - 82.0 * ring_ns + 1.0;
    if (call < $realtime)
      fail($sformatf("frame cannot end by %0.1f ns", when));
    wait_until(call);
  endtask

  // ==========================================================================
  // Reset and start
  // ==========================================================================
  realtime run_start_ns = 0.0;

  always @(posedge stat_run)
    run_start_ns = $realtime;

  // The ring leaves reset at the second or third ring_clk edge after rst_n
  // rises and must then sample ring_sel low, so the first frame starts at the
  // fourth edge and shifts from the fifth.
  task automatic ring_after_reset();
    repeat (3)
      ring_edge();
    ring_forget();
  endtask

  // rst_n falls and rises away from every clk edge.
  task automatic reset_pulse(input real low_ns);
    ring_suspend = 1'b1;
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic power_up();
    real low_ns;
    rst_n = 1'b0;
    adc_reset_filter();
    low_ns = 300.0 + ($urandom % 50000) / 1000.0;
    #(low_ns);
    outputs_judged = 1'b1;
    rst_n = 1'b1;
    ring_after_reset();
  endtask

  task automatic raise_trig();
    #(1.0 + ($urandom % 4000) / 1000.0);
    trig = 1'b1;
  endtask

  task automatic pulse_trig();
    raise_trig();
    #(3.0 * clk_ns);
    trig = 1'b0;
    #(3.0 * clk_ns);
  endtask

  task automatic wait_stat_run(input logic level, input real limit_ns, input string label);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (stat_run !== level && $realtime < deadline)
      @(posedge clk);
    if (stat_run !== level)
      fail($sformatf("stat_run not %0b within %0.1f us (%s)", level, limit_ns / 1000.0, label));
  endtask

  // The clear takes 256 cycles and RUN then waits for a launch edge.
  task automatic start_run(input bit by_trig);
    if (by_trig)
      pulse_trig();
    else
      command(DO_START);
    wait_stat_run(1'b1, 5000.0, "start");
  endtask

  task automatic stop_run();
    command(DO_STOP);
    wait_stat_run(1'b0, 2000.0, "stop");
  endtask

  task automatic wait_codes(input longint count);
    realtime deadline;
    deadline = $realtime + (count + 256) * CODE_CYCLES * clk_ns * 2.0;
    while ((!launch_in_run || launch_index < count) && $realtime < deadline)
      @(negedge dac_clk_e);
    if (!launch_in_run || launch_index < count)
      fail($sformatf("run did not reach code %0d", count));
  endtask

  function automatic longint run_period_now();
    return longint'(($realtime - run_start_ns) / (PERIOD_CYCLES * clk_ns));
  endfunction

  // Time at which a cycle of a sample period of the present run begins.
  function automatic realtime run_cycle_time(input longint period, input int cycle);
    return run_start_ns + (period * PERIOD_CYCLES + cycle) * clk_ns;
  endfunction

  // ==========================================================================
  // Loading
  // ==========================================================================
  task automatic load_tables();
    ring_play("tests/cases/tables.hex");
  endtask

  task automatic load_case(input string name);
    read_case(name);
    load_tables();
    ring_play({case_dir, "/tones.hex"});
  endtask

  function automatic logic [63:0] case_control();
    return 64'(info_int("control"));
  endfunction

  function automatic logic [63:0] chip_id();
    return {16'h4C44, 16'h4743, 16'h0001, 8'h00, 8'(info_int("ns_order"))};
  endfunction

  // ==========================================================================
  // Time of the next ADC frame and its slot hand-offs
  // ==========================================================================
  task automatic adc_single_frame(input realtime after);
    adc_frames_left = 1;
    adc_start_ns = after;
    adc_enable = 1'b1;
  endtask

  // Bit clock edge that samples the 24th bit of a slot of the latest frame.
  function automatic realtime slot_edge(input int slot);
    return adc_frame_edge + (32 * slot + 23) * bclk_ns;
  endfunction

  // ==========================================================================
  // memrw: every macro and register over the ring from idle
  // ==========================================================================
  logic [63:0] shadow [10][256];
  logic [7:0]  memory_addrs [10][$];

  task automatic fill_pattern(input logic [3:0] target, ref logic [7:0] addrs[$]);
    logic [63:0] data;
    foreach (addrs[index]) begin
      data = {$urandom, $urandom};
      mem_write(target, addrs[index], data);
      shadow[target][addrs[index]] = data & mem_mask(target);
    end
  endtask

  task automatic check_pattern(input logic [3:0] target, input logic [3:0] source, ref logic [7:0] addrs[$]);
    foreach (addrs[index])
      mem_check(target, addrs[index], shadow[source][addrs[index]], {64{1'b1}});
  endtask

  // Walking ones and zeros reach every address bit, plus a few random words.
  task automatic address_set(input int words, output logic [7:0] addrs[$]);
    int bits;
    bits = (words == 64) ? 6 : 8;
    addrs.delete();
    if (words == 64) begin
      for (int word = 0; word < 64; word++)
        addrs.push_back(8'(word));
      return;
    end
    addrs.push_back(8'h00);
    addrs.push_back(8'hFF);
    for (int position = 0; position < bits; position++) begin
      addrs.push_back(8'(1 << position));
      addrs.push_back(8'(~(1 << position)));
    end
    repeat (6)
      addrs.push_back(8'($urandom));
  endtask

  task automatic run_memrw();
    logic [7:0]  addrs[$];
    logic [7:0]  addr;
    logic [63:0] data;
    realtime     frame_end;
    logic [3:0]  targets[$];

    watchdog_ns = 9.0e6;
    read_case("base");
    power_up();

    note("register reset values");
    reg_check(REG_ID, chip_id(), {64{1'b1}});
    reg_check(REG_CONTROL, 64'd0, {64{1'b1}});
    reg_check(REG_COMMAND, 64'd0, {64{1'b1}});
    reg_check(REG_STATUS, 64'd0, {64{1'b1}});
    reg_check(REG_BIST_RESULT, 64'd0, {64{1'b1}});
    reg_check(REG_ADAPT_LATENCY, 64'd0, {64{1'b1}});
    reg_check(REG_SAMPLE_COUNT, 64'd0, {64{1'b1}});
    reg_check(REG_SCRATCH, 64'd0, {64{1'b1}});

    note("read-write registers");
    for (int round = 0; round < 4; round++) begin
      data = (round == 0) ? {64{1'b1}} : (round == 1) ? 64'h5A5A_A5A5_0F0F_F0F0 : {$urandom, $urandom};
      reg_write(REG_SCRATCH, data);
      reg_check(REG_SCRATCH, data, {64{1'b1}});
    end
    reg_write(REG_CONTROL, 64'hFFFF_FFFF_FFF7_FFFF);
    reg_check(REG_CONTROL, 64'h00F7_1F3F, {64{1'b1}});
    reg_write(REG_CONTROL, 64'h0005_0A16);
    reg_check(REG_CONTROL, 64'h0005_0A16, {64{1'b1}});
    reg_write(REG_CONTROL, 64'd0);
    reg_write(REG_COMMAND, 64'd0);
    reg_check(REG_STATUS, 64'd0, {64{1'b1}});

    note("refused commands");
    ring_refused(CMD_REG_WRITE, 4'd0, REG_ID, 64'h1234, "REG_WRITE ID");
    ring_refused(CMD_REG_WRITE, 4'd0, REG_STATUS, {64{1'b1}}, "REG_WRITE STATUS");
    ring_refused(CMD_REG_WRITE, 4'd0, REG_BIST_RESULT, {64{1'b1}}, "REG_WRITE BIST_RESULT");
    ring_refused(CMD_REG_WRITE, 4'd0, REG_ADAPT_LATENCY, {64{1'b1}}, "REG_WRITE ADAPT_LATENCY");
    ring_refused(CMD_REG_WRITE, 4'd0, REG_SAMPLE_COUNT, {64{1'b1}}, "REG_WRITE SAMPLE_COUNT");
    reg_check(REG_ID, chip_id(), {64{1'b1}});
    reg_check(REG_SAMPLE_COUNT, 64'd0, {64{1'b1}});
    ring_refused(CMD_REG_READ, 4'd0, 8'h08, 64'd0, "REG_READ 08");
    ring_refused(CMD_REG_READ, 4'd5, 8'h80, 64'd0, "REG_READ 80");
    ring_refused(CMD_REG_READ, 4'd0, 8'hFF, 64'd0, "REG_READ FF");
    ring_refused(CMD_REG_WRITE, 4'd0, 8'h08, {64{1'b1}}, "REG_WRITE 08");
    for (int code = 5; code < 16; code++)
      ring_refused(4'(code), 4'($urandom), 8'($urandom), {$urandom, $urandom}, $sformatf("command %0d", code));
    for (int target = 10; target < 16; target++) begin
      ring_refused(CMD_MEM_WRITE, 4'(target), 8'($urandom), {$urandom, $urandom}, $sformatf("MEM_WRITE %0d", target));
      ring_refused(CMD_MEM_READ, 4'(target), 8'($urandom), 64'd0, $sformatf("MEM_READ %0d", target));
    end
    ring_refused(CMD_MEM_WRITE, MEM_CORR_SINE, 8'h10, {64{1'b1}}, "MEM_WRITE corr sine");
    ring_refused(CMD_MEM_WRITE, MEM_PARAM, 8'd64, {64{1'b1}}, "MEM_WRITE param 64");
    ring_refused(CMD_MEM_READ, MEM_PARAM, 8'hFF, 64'd0, "MEM_READ param 255");
    ring_refused(CMD_MEM_WRITE, MEM_STATE, 8'hC0, {64{1'b1}}, "MEM_WRITE state 192");
    ring_refused(CMD_MEM_READ, MEM_STATE, 8'd64, 64'd0, "MEM_READ state 64");
    reg_check(REG_SCRATCH, data, {64{1'b1}});
    reg_check(REG_STATUS, 64'd0, {64{1'b1}});

    note("memory write and read back");
    targets = '{MEM_SINE, MEM_PARAM, MEM_STATE, 4'd4, 4'd5, 4'd6, 4'd7, MEM_COEF, MEM_ACC};
    foreach (targets[index]) begin
      address_set(mem_words(targets[index]), addrs);
      memory_addrs[targets[index]] = addrs;
      fill_pattern(targets[index], addrs);
    end
    foreach (targets[index]) begin
      addrs = memory_addrs[targets[index]];
      check_pattern(targets[index], targets[index], addrs);
      if (targets[index] == MEM_SINE)
        check_pattern(MEM_CORR_SINE, MEM_SINE, addrs);
    end
    ring_nop();

    note("integrator load by a host term");
    check_integrator_load();

    note("clear after dp_reset");
    reg_write(REG_CONTROL, 64'h1);
    command(DO_DP_RESET);
    ring_nop();
    reg_check(REG_CONTROL, 64'd0, {64{1'b1}});
    reg_check(REG_STATUS, 64'd0, {64{1'b1}});
    for (int target = 4; target <= 7; target++) begin
      address_set(256, addrs);
      foreach (addrs[index])
        mem_check(4'(target), addrs[index], 64'd0, {64{1'b1}});
    end
    address_set(256, addrs);
    foreach (addrs[index])
      if (addrs[index] < 8'd208)
        mem_check(MEM_ACC, addrs[index], 64'd0, {64{1'b1}});
    for (int word = 144; word < 208; word += 9)
      mem_check(MEM_ACC, 8'(word), 64'd0, {64{1'b1}});

    note("refusals in CLEAR and RUN");
    check_state_refusals();
    ring_nop();
  endtask

  // A host write of a harmonic's term also loads its integrator with the term
  // in bits 47:32; a fundamental's word loads none.
  task automatic check_integrator_load();
    int          tone;
    logic [15:0] term;
    for (int round = 0; round < 8; round++) begin
      tone = 9 * (round % 4) + 1 + ($urandom % 8);
      term = 16'($urandom);
      mem_write((round % 2) ? MEM_STATE : MEM_PARAM, 8'(tone), {term, 48'($urandom)});
      mem_check(MEM_ACC, integrator_word(tone, round % 2), {16'd0, term, 32'd0}, {64{1'b1}});
    end
    mem_write(MEM_PARAM, 8'd10, {16'h1234, 48'($urandom)});
    mem_write(MEM_STATE, 8'd10, {16'hFEDC, 48'($urandom)});
    mem_write(MEM_PARAM, 8'd9, {16'h7FFF, 48'($urandom)});
    mem_write(MEM_STATE, 8'd9, {16'h8001, 48'($urandom)});
    mem_check(MEM_ACC, integrator_word(10, 0), {16'd0, 16'h1234, 32'd0}, {64{1'b1}});
    mem_check(MEM_ACC, integrator_word(10, 1), {16'd0, 16'hFEDC, 32'd0}, {64{1'b1}});
  endtask

  function automatic logic [7:0] integrator_word(input int tone, input int quadrature);
    int channel;
    int harmonic;
    channel = tone / TONES_PER_CHANNEL;
    harmonic = tone % TONES_PER_CHANNEL - 1;
    return 8'(info_int("integrator_base") + channel * info_int("integrator_channel_step")
              + harmonic * info_int("integrator_harmonic_step") + quadrature * info_int("integrator_q_step"));
  endfunction

  // A trig timed just ahead of a frame end puts that frame's command into the
  // clear that follows the start.
  task automatic trig_before_frame_end(input realtime lead);
    realtime frame_end;
    frame_end = frame_end_if_started_now();
    fork
      begin
        wait_until(frame_end - lead);
        pulse_trig();
      end
    join_none
  endtask

  task automatic check_state_refusals();
    reg_write(REG_CONTROL, 64'h1);
    ring_nop();
    trig_before_frame_end(1000.0);
    ring_refused(CMD_MEM_READ, 4'd5, 8'h21, 64'd0, "MEM_READ in CLEAR");
    wait_stat_run(1'b1, 1000.0, "start in memrw");
    ring_refused(CMD_MEM_READ, MEM_SINE, 8'h40, 64'd0, "MEM_READ sine in RUN");
    ring_refused(CMD_MEM_READ, MEM_CORR_SINE, 8'h40, 64'd0, "MEM_READ corr sine in RUN");
    ring_refused(CMD_MEM_WRITE, MEM_SINE, 8'h40, 64'd1, "MEM_WRITE sine in RUN");
    ring_refused(CMD_MEM_READ, 4'd6, 8'h40, 64'd0, "MEM_READ hist2 in RUN");
    ring_refused(CMD_MEM_WRITE, MEM_COEF, 8'h40, 64'd1, "MEM_WRITE coef in RUN");
    ring_refused(CMD_MEM_WRITE, MEM_ACC, 8'h40, 64'd1, "MEM_WRITE acc in RUN");
    mem_check(MEM_PARAM, 8'd50, shadow[MEM_PARAM][50], {64{1'b1}});
    mem_check(MEM_STATE, 8'd60, shadow[MEM_STATE][60], {64{1'b1}});
    mem_check(MEM_ACC, 8'd230, 64'd0, 64'd0);
    reg_check(REG_STATUS, 64'h1, 64'h7);

    note("start ignored in RUN and CLEAR, stop in CLEAR");
    pulse_trig();
    command(DO_START);
    stop_run();
    reg_check(REG_STATUS, 64'd0, 64'h207);
    trig_before_frame_end(1000.0);
    reg_check(REG_STATUS, 64'h2, 64'h207);
    wait_stat_run(1'b1, 1000.0, "second start in memrw");
    stop_run();
    trig_before_frame_end(1000.0);
    command(DO_START);
    trig_before_frame_end(1000.0);
    command(DO_STOP);
    wait_clk(2 * CLEAR_CYCLES);
    if (stat_run !== 1'b0)
      fail("stop in the clear after a start did not return to IDLE");
    reg_check(REG_STATUS, 64'd0, 64'h207);
    check_stop_sweep();
    check_held_trig();
  endtask

  // A trig that stays high after its start must not start the run again
  // once it is stopped.
  task automatic check_held_trig();
    note("trig held high over a stop");
    raise_trig();
    wait_stat_run(1'b1, 5000.0, "start by a held trig");
    stop_run();
    wait_clk(2 * CLEAR_CYCLES);
    if (stat_run !== 1'b0)
      fail("a trig held high since its start started the run again after a stop");
    reg_check(REG_STATUS, 64'd0, 64'h207);
    trig = 1'b0;
  endtask

  // The stop lands one cycle later on each attempt, from inside the clear,
  // across the wait for the launch edge, into RUN. Every attempt must end in
  // IDLE, and the sweep must hold attempts on both sides of RUN's start.
  task automatic check_stop_sweep();
    realtime run_seen;
    int      stopped_in_clear;
    int      stopped_in_run;
    stopped_in_clear = 0;
    stopped_in_run = 0;
    for (int offset = -40; offset <= 8; offset++) begin
      run_seen = run_start_ns;
      trig_before_frame_end((CLEAR_CYCLES + offset) * clk_ns);
      command(DO_STOP);
      wait_clk(2 * CLEAR_CYCLES);
      if (run_start_ns != run_seen)
        stopped_in_run++;
      else
        stopped_in_clear++;
      if (stat_run !== 1'b0)
        fail($sformatf("stop %0d cycles after the nominal end of the clear did not return to IDLE", offset));
      reg_check(REG_STATUS, 64'd0, 64'h207);
    end
    note($sformatf("stop sweep: %0d stops within the clear, %0d in RUN", stopped_in_clear, stopped_in_run));
    if (stopped_in_clear == 0 || stopped_in_run == 0)
      fail("stop sweep does not straddle the start of RUN");
  endtask

  // ==========================================================================
  // idle: outputs muted, ring live, generator stopped
  // ==========================================================================
  task automatic run_idle();
    logic [63:0] scratch;
    watchdog_ns = 3.0e6;
    read_case("base");
    adc_enable = 1'b1;
    adc_start_ns = 100.0 + ($urandom % 5000);
    power_up();

    reg_check(REG_ID, chip_id(), {64{1'b1}});
    reg_check(REG_STATUS, 64'h2000, {64{1'b1}});
    pulse_trig();
    reg_check(REG_STATUS, 64'h2200, {64{1'b1}});
    command(DO_CLEAR_STATUS | DO_STOP);
    reg_check(REG_STATUS, 64'h2000, {64{1'b1}});

    // A trig held high is one request, refused once
    note("trig held high without tables");
    raise_trig();
    reg_check(REG_STATUS, 64'h2200, {64{1'b1}});
    command(DO_CLEAR_STATUS);
    reg_check(REG_STATUS, 64'h2000, {64{1'b1}});
    trig = 1'b0;

    note("continuous register reads");
    for (int round = 0; round < 40; round++) begin
      scratch = {$urandom, $urandom};
      reg_write(REG_SCRATCH, scratch);
      reg_check(REG_STATUS, 64'h2000, {64{1'b1}});
      reg_check(REG_SCRATCH, scratch, {64{1'b1}});
      reg_check(REG_SAMPLE_COUNT, 64'd0, {64{1'b1}});
      reg_check(REG_ADAPT_LATENCY, 64'd0, {64{1'b1}});
      if (round % 8 == 0)
        mem_check(MEM_ACC, 8'($urandom % 144), 64'd0, {64{1'b1}});
    end
    ring_nop();
    if (stat_run !== 1'b0 || stat_fault !== 1'b0)
      fail("status pins not idle");
  endtask

  // ==========================================================================
  // reset_min: every reset at its minimum length
  // ==========================================================================
  task automatic run_reset_min();
    realtime frame_end;
    realtime fall;
    logic [63:0] status;

    watchdog_ns = 8.0e6;
    read_case("base");

    // random start state, then rst_n for exactly the minimum
    rst_n = 1'b1;
    #(200.0 + ($urandom % 300000) / 1000.0);
    rst_n = 1'b0;
    #(RESET_MIN_NS);
    outputs_judged = 1'b1;
    rst_n = 1'b1;
    ring_after_reset();
    reg_check(REG_ID, chip_id(), {64{1'b1}});
    reg_check(REG_CONTROL, 64'd0, {64{1'b1}});
    reg_check(REG_STATUS, 64'd0, {64{1'b1}});
    reg_check(REG_SCRATCH, 64'd0, {64{1'b1}});
    ring_nop();

    note("rst_n in each cycle of a ring command crossing");
    for (int offset = -8; offset <= 40; offset++) begin
      frame_end = frame_end_if_started_now();
      fall = next_clk_edge(frame_end + offset * clk_ns - 0.5 * clk_ns) + (0.2 + ($urandom % 600) / 1000.0) * clk_ns;
      fork
        begin
          wait_until(fall);
          reset_pulse(RESET_MIN_NS);
        end
      join_none
      reg_write(REG_SCRATCH, {$urandom, $urandom} | 64'h1);
      wait_until(fall + RESET_MIN_NS + 1.0);
      ring_after_reset();
      reg_check(REG_SCRATCH, 64'd0, {64{1'b1}});
      reg_check(REG_STATUS, 64'd0, {64{1'b1}});
    end
    ring_nop();

    note("rst_n in each cycle of a slot hand-off");
    for (int offset = -6; offset <= 12; offset++) begin
      adc_single_frame($realtime);
      wait (adc_frames_left == 0);
      fall = next_clk_edge(slot_edge(offset % 2 ? 1 : 0) + offset * clk_ns) + 0.45 * clk_ns;
      wait_until(fall);
      reset_pulse(RESET_MIN_NS);
      if (offset == -6) begin
        ring_after_reset();
        reg_check(REG_STATUS, 64'd0, {64{1'b1}});
        ring_nop();
        continue;
      end
      adc_single_frame(next_edge(bclk_phase_ns, bclk_ns, $realtime) + 2.0 * bclk_ns + 1.0);
      ring_after_reset();
      wait (adc_frames_left == 0);
      wait_until(adc_frame_edge + 128.0 * bclk_ns);
      reg_check(REG_STATUS, 64'h2000, {64{1'b1}});
    end
    ring_nop();

    note("soft resets alone and together");
    check_soft_resets();

    note("tdm_reset in each cycle of a slot hand-off");
    for (int offset = -6; offset <= 10; offset++) begin
      frame_end = frame_end_if_started_now();
      adc_single_frame(frame_end + offset * clk_ns - (32 * ((offset + 6) % 3) + 24) * bclk_ns + tdm_drive_ns
                       - 0.5 * bclk_ns);
      command(DO_TDM_RESET);
      adc_single_frame($realtime + 100.0);
      wait (adc_frames_left == 0);
      wait_until(adc_frame_edge + 128.0 * bclk_ns);
      reg_check(REG_STATUS, 64'h2000, {64{1'b1}});
    end
    ring_nop();

    note("rst_n during soft resets");
    frame_end = frame_end_if_started_now();
    fork
      begin
        wait_until(next_clk_edge(frame_end + 9.0 * clk_ns) + 0.3 * clk_ns);
        reset_pulse(RESET_MIN_NS);
      end
    join_none
    command(DO_DP_RESET | DO_TDM_RESET);
    wait_until(next_clk_edge(frame_end + 9.0 * clk_ns) + RESET_MIN_NS + clk_ns);
    ring_after_reset();
    reg_check(REG_STATUS, 64'd0, {64{1'b1}});
    reg_check(REG_SCRATCH, 64'd0, {64{1'b1}});
    ring_nop();
  endtask

  // dp_reset clears tables_valid and the histories; tdm_reset restarts the
  // receiver, whose frame flag stays low until the next tdm_fs.
  task automatic check_soft_resets();
    logic [63:0] pattern;
    pattern = {$urandom, $urandom};
    adc_single_frame($realtime);
    wait (adc_frames_left == 0);
    reg_write(REG_CONTROL, 64'h1);
    mem_write(4'd5, 8'h33, pattern);
    mem_write(MEM_ACC, 8'h05, pattern);
    reg_write(REG_SCRATCH, pattern);
    reg_check(REG_STATUS, 64'h2000, {64{1'b1}});

    command(DO_DP_RESET);
    reg_check(REG_CONTROL, 64'd0, {64{1'b1}});
    reg_check(REG_STATUS, 64'h2000, {64{1'b1}});
    reg_check(REG_SCRATCH, pattern, {64{1'b1}});
    mem_check(4'd5, 8'h33, 64'd0, {64{1'b1}});
    mem_check(MEM_ACC, 8'h05, 64'd0, {64{1'b1}});

    reg_write(REG_CONTROL, 64'h1);
    command(DO_TDM_RESET);
    reg_check(REG_STATUS, 64'd0, {64{1'b1}});
    reg_check(REG_CONTROL, 64'h1, {64{1'b1}});
    adc_single_frame($realtime);
    wait (adc_frames_left == 0);
    wait_until(adc_frame_edge + 128.0 * bclk_ns);
    reg_check(REG_STATUS, 64'h2000, {64{1'b1}});

    mem_write(4'd7, 8'hC4, pattern);
    command(DO_DP_RESET | DO_TDM_RESET);
    reg_check(REG_STATUS, 64'd0, {64{1'b1}});
    reg_check(REG_CONTROL, 64'd0, {64{1'b1}});
    mem_check(4'd7, 8'hC4, 64'd0, {64{1'b1}});
    ring_nop();
  endtask

  // ==========================================================================
  // Datapath helpers
  // ==========================================================================
  localparam real TWO_48          = 281474976710656.0;
  localparam real HANDOFF_CYCLES  = 3.0;
  localparam int  SETTLED_PERIODS = 80;

  function automatic bit has_info(input string key);
    return case_info.exists(key);
  endfunction

  function automatic logic [63:0] info_word(input string key);
    return {32'(info_int({key, "_high"})), 32'(info_int({key, "_low"}))};
  endfunction

  // Converter set up from the case: fundamental, distortion and notch gain.
  task automatic adc_from_case(input bit notch);
    real cycles_per_code;
    adc_plain();
    adc_delay_codes = info("delay_codes");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      adc_increment[channel] = info($sformatf("increment%0d", channel));
      adc_phase[channel] = info($sformatf("phase%0d", channel));
      cycles_per_code = adc_increment[channel] / TWO_48 / 128.0;
      adc_fundamental[channel] = info($sformatf("amplitude%0d", channel)) / 32768.0 * info("range_steps") / 32.0
                                 * adc_droop(cycles_per_code);
      for (int order = 2; order <= HARMONICS; order++)
        if (has_info($sformatf("distortion%0d_%0d", channel, order)))
          adc_distortion[channel][order] = info($sformatf("distortion%0d_%0d", channel, order));
      if (notch)
        adc_gain[channel] = ADC_FULL_SCALE * info($sformatf("notch_gain%0d", channel));
    end
    adc_notch = notch;
  endtask

  // Loop-phase offset of tone k of a channel: minus the advance of that tone
  // over the delay from the tone engine to the slot's hand-off.
  function automatic logic [15:0] loop_offset(input int channel, input int k);
    real delay_cycles;
    real turns;
    delay_cycles = 5.0 * adc_delay_codes + CODE_CENTRE_CYCLES + ADC_CENTRE_CYCLES + 2.5
                   + (adc_delay_ns + bclk_ns - tdm_drive_ns + (32 * channel + 23) * bclk_ns) / clk_ns
                   + HANDOFF_CYCLES;
    turns = adc_increment[channel] * (k + 1) / TWO_48 * delay_cycles / PERIOD_CYCLES;
    turns = turns - $floor(turns);
    return 16'(longint'((1.0 - turns) * 65536.0 + 0.5));
  endfunction

  task automatic write_offsets();
    logic [63:0] word;
    for (int k = 0; k < TONES_PER_CHANNEL; k++) begin
      for (int channel = 0; channel < CHANNELS; channel++)
        word[16 * channel +: 16] = loop_offset(channel, k);
      mem_write(MEM_STATE, 8'(36 + k), word);
    end
  endtask

  // Residual of every harmonic over a block of whole fundamental periods.
  function automatic real frames_per_period(input int channel);
    return TWO_48 / adc_increment[channel] * PERIOD_CYCLES * clk_ns / (128.0 * bclk_ns);
  endfunction

  function automatic real residual(input int channel, input int order, input longint first, input int periods);
    real frames;
    frames = frames_per_period(channel);
    return adc_harmonic(channel, order, 1.0 / frames, first, int'(periods * frames + 0.5));
  endfunction

  // First ADC frame of the record that falls in a sample period of the run.
  function automatic longint frame_at_period(input longint period);
    return longint'((run_cycle_time(period, 0) - adc_frame_time[0]) / (128.0 * bclk_ns)) + 1;
  endfunction

  // Cycle of the sample period at which a frame's sweep slot is handed off.
  function automatic real handoff_cycle(input longint frame);
    real cycles;
    cycles = (adc_frame_time[frame] - tdm_drive_ns + (32 * info_int("sweep_channel") + 24) * bclk_ns
              - run_start_ns) / clk_ns + HANDOFF_CYCLES;
    return cycles - PERIOD_CYCLES * $floor(cycles / PERIOD_CYCLES);
  endfunction

  task automatic run_case_prefix(input bit by_trig);
    expect_run({case_dir, "/codes.hex"}, info_int("codes"));
    start_run(by_trig);
    adc_run_start = run_start_ns;
  endtask

  task automatic expect_none();
    expect_enable = 1'b0;
  endtask

  // A write that lands near cycle 400 of the period ahead of the one that first
  // uses it, far from every tone read and write-back.
  task automatic timed_write(input logic [3:0] target, input logic [7:0] word, input logic [63:0] data,
                             input longint period);
    ring_align_end(run_cycle_time(period - 1, 390));
    mem_write(target, word, data);
  endtask

  task automatic play_changes();
    longint period;
    logic [3:0]  target;
    logic [7:0]  word;
    for (int index = 0; index < info_int("changes"); index++) begin
      period = info_int($sformatf("change%0d_period", index));
      target = 4'(info_int($sformatf("change%0d_target", index)));
      word = 8'(info_int($sformatf("change%0d_word", index)));
      timed_write(target, word, info_word($sformatf("change%0d_data", index)), period);
    end
  endtask

  task automatic check_status_clean(input string label);
    logic [63:0] status;
    read_status(status);
    if (status[8:5] != 4'd0 || status[ST_FAULT] || status[ST_ADAPT_LATE] || status[ST_RING_OVERRUN])
      fail($sformatf("STATUS %016h has overload, fault, adapt_late or overrun (%s)", status, label));
    if (stat_fault !== 1'b0)
      fail($sformatf("stat_fault high (%s)", label));
  endtask

  // ==========================================================================
  // workload: full scale on all channels, then adaptation running
  // ==========================================================================
  task automatic run_workload();
    logic [63:0] data;
    int          latency_max;
    realtime     adapt_from;
    longint      periods;
    real         first_level;
    real         after;
    realtime     read_time;
    longint      count;

    watchdog_ns = 9.0e6;
    read_case("workload");
    power_up();
    load_case("workload");
    adc_from_case(1'b1);
    adc_enable = 1'b1;
    write_offsets();
    reg_write(REG_CONTROL, case_control());

    note("full scale on four channels, adaptation off");
    run_case_prefix(1'b1);
    adc_clear_record();
    wait_codes(expect_count);
    note($sformatf("%0d run codes matched the model", codes_compared));

    note("adaptation running");
    reg_write(REG_CONTROL, case_control() | 64'h2);
    command(DO_CLEAR_STATUS);
    adapt_from = $realtime;
    $display("FIGURE workload_from_ns %0d", longint'(adapt_from));
    periods = info_int("adapt_periods");
    latency_max = 0;
    while ($realtime < adapt_from + periods * PERIOD_CYCLES * clk_ns) begin
      reg_read(REG_ADAPT_LATENCY, data);
      if (int'(data[31:16]) > latency_max)
        latency_max = int'(data[31:16]);
      read_time = frame_end_if_started_now();
      reg_read(REG_SAMPLE_COUNT, data);
      count = longint'((read_time - run_start_ns) / (PERIOD_CYCLES * clk_ns));
      if (longint'(data[31:0]) < count - 1 || longint'(data[31:0]) > count + 1)
        fail($sformatf("SAMPLE_COUNT %0d at %0.1f periods into the run", data[31:0],
                       (read_time - run_start_ns) / (PERIOD_CYCLES * clk_ns)));
      check_status_clean("workload");
    end
    $display("FIGURE workload_to_ns %0d", longint'($realtime));
    if (stat_run !== 1'b1)
      fail("run ended during the workload");

    note("figures");
    $display("FIGURE code_cycles %0d", code_cycles_max);
    $display("FIGURE adapt_cycles %0d", latency_max);
    if (code_cycles_max != CODE_CYCLES)
      fail($sformatf("codes %0d cycles apart, expected %0d", code_cycles_max, CODE_CYCLES));
    if (latency_max == 0 || latency_max > ADAPT_BOUND)
      fail($sformatf("adaptation latency %0d, expected 1 to %0d", latency_max, ADAPT_BOUND));
    for (int channel = 0; channel < CHANNELS; channel++) begin
      first_level = residual(channel, 2, frame_at_period(SETTLED_PERIODS), 3);
      after = residual(channel, 2, adc_frame_count - longint'(4 * frames_per_period(channel)) - 2, 4);
      $display("workload channel %0d: H2 at the converter %0.0f first, %0.0f last", channel, first_level, after);
      if (!(after < first_level / 2.0))
        fail($sformatf("channel %0d: H2 did not fall by half under adaptation", channel));
    end
    stop_run();
  endtask

  // ==========================================================================
  // collide: requests that meet on one memory or state
  // ==========================================================================
  task automatic run_collide();
    logic [63:0] data;
    logic [63:0] status;
    longint      period;

    watchdog_ns = 9.0e6;
    read_case("collide");
    power_up();
    adc_enable = 1'b1;
    adc_start_ns = $realtime;

    note("start ahead of tables_valid");
    pulse_trig();
    command(DO_START);
    reg_check(REG_STATUS, 64'h200, 64'h3FF);
    if (stat_run !== 1'b0)
      fail("start accepted without tables_valid");
    command(DO_CLEAR_STATUS);
    reg_check(REG_STATUS, 64'h0, 64'h3FF);

    note("ring writes of tone words in RUN, trigger in RUN");
    load_case("collide");
    adc_from_case(1'b0);
    reg_write(REG_CONTROL, case_control());
    run_case_prefix(1'b1);
    play_changes();
    pulse_trig();
    command(DO_START);
    period = run_period_now();
    mem_read(MEM_STATE, 8'(info_int("probe_tone")), data);
    check_phase(info_int("probe_tone"), data, period);
    mem_read(MEM_PARAM, 8'(info_int("probe_tone")), data);
    wait_codes(expect_count);
    note($sformatf("%0d run codes matched the model", codes_compared));
    reg_check(REG_STATUS, 64'h1, 64'h3FF);
    stop_run();

    note("LMS writes against the tone engine's write-back");
    expect_none();
    ring_play({case_dir, "/tones.hex"});
    adc_from_case(1'b1);
    write_offsets();
    reg_write(REG_CONTROL, 64'(info_int("adapt_control")));
    start_run(1'b0);
    adc_run_start = run_start_ns;
    wait_until(run_start_ns + info_int("adapt_wait_periods") * PERIOD_CYCLES * clk_ns);
    for (int round = 0; round < 3; round++)
      for (int k = 1; k < TONES_PER_CHANNEL; k++)
        check_term_pair(info_int("probe_channel"), k);
    period = run_period_now();
    mem_read(MEM_STATE, 8'(9 * info_int("probe_channel") + 4), data);
    check_phase(9 * info_int("probe_channel") + 4, data, period);
    reg_read(REG_ADAPT_LATENCY, data);
    if (data[15:0] == 16'd0 || data[31:16] > 16'(ADAPT_BOUND))
      fail($sformatf("ADAPT_LATENCY %016h after updates", data));
    check_status_clean("collide");
    stop_run();
  endtask

  // The stored phase of a tone is its start phase plus whole increments:
  // one per period written back, so the period of the read or the next.
  task automatic check_phase(input int tone, input logic [63:0] word, input longint period);
    logic [47:0] start;
    logic [47:0] increment;
    bit          found;
    start = 48'(info_word($sformatf("phase_start%0d", tone)));
    increment = 48'(info_word($sformatf("increment_tone%0d", tone)));
    found = 1'b0;
    for (longint candidate = period - 1; candidate <= period + 2; candidate++)
      if (word[47:0] == 48'(start + increment * 48'(candidate)))
        found = 1'b1;
    if (!found)
      fail($sformatf("tone %0d phase %012h is not its start phase plus %0d to %0d increments",
                     tone, word[47:0], period - 1, period + 2));
  endtask

  // A term and its integrator read between two updates must agree.
  task automatic check_term_pair(input int channel, input int k);
    logic [63:0] integrator_first;
    logic [63:0] integrator_second;
    logic [63:0] word;
    int          tone;
    tone = 9 * channel + k;
    for (int quadrature = 0; quadrature < 2; quadrature++) begin
      for (int attempt = 0; attempt < 4; attempt++) begin
        mem_read(MEM_ACC, integrator_word(tone, quadrature), integrator_first);
        mem_read(quadrature ? MEM_STATE : MEM_PARAM, 8'(tone), word);
        mem_read(MEM_ACC, integrator_word(tone, quadrature), integrator_second);
        if (integrator_first == integrator_second)
          break;
      end
      if (integrator_first != integrator_second)
        fail($sformatf("tone %0d integrator never held still between reads", tone));
      else if (word[63:48] != integrator_first[47:32])
        fail($sformatf("tone %0d %s term %04h, integrator %012h", tone, quadrature ? "Q" : "I",
                       word[63:48], integrator_first[47:0]));
    end
  endtask

  // ==========================================================================
  // reset_mid: each reset alone in mid-traffic
  // ==========================================================================
  task automatic run_reset_mid();
    realtime     frame_end;
    realtime     fall;
    real         low;
    logic [63:0] pattern;
    logic [63:0] count_stopped;
    logic [63:0] count_kept;
    logic [63:0] status;
    realtime     deadline;

    watchdog_ns = 12.0e6;
    read_case("base");
    power_up();
    adc_enable = 1'b1;
    adc_start_ns = $realtime;
    load_case("base");
    adc_from_case(1'b0);
    reg_write(REG_CONTROL, case_control());
    run_case_prefix(1'b1);

    note("tdm_reset in RUN leaves the sample path alone");
    wait_codes(expect_count / 3);
    command(DO_TDM_RESET);
    reg_check(REG_STATUS, 64'h1, 64'h3FF);
    wait_codes(expect_count);
    note($sformatf("%0d run codes matched the model", codes_compared));
    reg_check(REG_STATUS, 64'h2001, 64'h3FFF);

    note("dp_reset in RUN");
    pattern = {$urandom, $urandom};
    reg_write(REG_SCRATCH, pattern);
    frame_end = frame_end_if_started_now();
    fork
      begin
        wait_until(next_clk_edge(frame_end + (24 + $urandom % 8) * clk_ns) + 0.4 * clk_ns);
        pulse_trig();
      end
    join_none
    command(DO_DP_RESET);
    reg_check(REG_CONTROL, case_control() & ~64'h1, {64{1'b1}});
    reg_check(REG_STATUS, 64'h2000, 64'h3FFF);
    reg_check(REG_SCRATCH, pattern, {64{1'b1}});
    if (stat_run !== 1'b0)
      fail("stat_run high after dp_reset");
    load_case("base");
    reg_write(REG_CONTROL, case_control());
    run_case_prefix(1'b0);
    wait_codes(expect_count);
    note($sformatf("%0d run codes matched the model after dp_reset", codes_compared));

    note("rst_n in RUN during a ring frame");
    frame_end = frame_end_if_started_now();
    fall = frame_end - (10 + $urandom % 60) * ring_ns + ($urandom % 1000) / 1000.0 * clk_ns;
    low = RESET_MIN_NS + ($urandom % 100);
    fork
      begin
        wait_until(fall);
        reset_pulse(low);
      end
      begin
        wait_until(next_clk_edge(fall + low) + 3.4 * clk_ns);
        pulse_trig();
      end
    join_none
    reg_write(REG_SCRATCH, ~pattern);
    wait_until(fall + low + 1.0);
    ring_after_reset();
    reg_check(REG_STATUS, 64'h0, 64'h3FF);
    reg_check(REG_SCRATCH, 64'd0, {64{1'b1}});
    reg_check(REG_CONTROL, 64'd0, {64{1'b1}});
    load_case("base");
    reg_write(REG_CONTROL, case_control());
    run_case_prefix(1'b1);
    wait_codes(expect_count);
    note($sformatf("%0d run codes matched the model after rst_n", codes_compared));
    stop_run();
    reg_check(REG_STATUS, 64'h2000, 64'h3FFF);

    note("SAMPLE_COUNT kept through dp_reset after a stop");
    expect_none();
    start_run(1'b0);
    ring_align_end(run_cycle_time(3, PERIOD_CYCLES / 2));
    stop_run();
    reg_read(REG_SAMPLE_COUNT, count_stopped);
    if (count_stopped != 64'd3 && count_stopped != 64'd4)
      fail($sformatf("SAMPLE_COUNT %0d after a stop in the fourth sample period, expected 3 or 4",
                     count_stopped));
    command(DO_DP_RESET);
    deadline = $realtime + 50.0e3;
    do
      read_status(status);
    while (status[2:0] != 3'b000 && $realtime < deadline);
    if (status[2:0] != 3'b000)
      fail($sformatf("run state not IDLE 50 us after dp_reset, STATUS %016h", status));
    reg_read(REG_SAMPLE_COUNT, count_kept);
    if (count_kept != count_stopped)
      fail($sformatf("SAMPLE_COUNT %0d after dp_reset, %0d before", count_kept, count_stopped));
    ring_nop();
  endtask

  // ==========================================================================
  // bist: from idle and in RUN
  // ==========================================================================
  task automatic run_bist_to_end(input string label);
    logic [63:0] status;
    wait_status(ST_BIST_DONE, 1'b1, 2.0e6, label);
    reg_check(REG_STATUS, 64'h0008, 64'h101F);
    reg_check(REG_BIST_RESULT, 64'd0, {64{1'b1}});
    reg_check(REG_CONTROL, 64'd0, 64'h1);
    if (stat_fault !== 1'b0)
      fail($sformatf("stat_fault after BIST (%s)", label));
  endtask

  task automatic run_bist();
    realtime frame_end;

    watchdog_ns = 12.0e6;
    read_case("base");
    power_up();
    adc_enable = 1'b1;
    adc_start_ns = $realtime;

    note("BIST from idle");
    reg_write(REG_CONTROL, 64'h1);
    frame_end = frame_end_if_started_now();
    fork
      begin
        wait_until(frame_end + 1000.0);
        pulse_trig();
      end
    join_none
    command(DO_BIST);
    reg_check(REG_STATUS, 64'h0204, 64'h0207);
    ring_refused(CMD_MEM_READ, 4'd4, 8'h10, 64'd0, "MEM_READ in BIST");
    ring_refused(CMD_MEM_WRITE, MEM_PARAM, 8'h10, 64'd0, "MEM_WRITE in BIST");
    reg_check(REG_ID, chip_id(), {64{1'b1}});
    run_bist_to_end("idle");
    command(DO_CLEAR_STATUS);

    note("run, then BIST in RUN");
    load_case("base");
    adc_from_case(1'b0);
    reg_write(REG_CONTROL, case_control());
    run_case_prefix(1'b1);
    wait_codes(info_int("codes") / 2);
    command(DO_BIST);
    wait_stat_run(1'b0, 1000.0, "BIST in RUN");
    expect_none();
    run_bist_to_end("run");

    note("reload and run after BIST");
    load_case("base");
    reg_write(REG_CONTROL, case_control());
    run_case_prefix(1'b1);
    wait_codes(expect_count);
    note($sformatf("%0d run codes matched the model after BIST", codes_compared));
    stop_run();

    check_planted_faults();
  endtask

  // ==========================================================================
  // bist, continued: stuck bits planted in the memory models
  // ==========================================================================
  // The SRAM models hold one bit of one word at a fixed level while the bench
  // has it planted (ldg_fault_pkg). Memories are numbered as the bits of
  // BIST_RESULT, which are also their ring targets.
  localparam int MEMORIES = 10;

  function automatic int memory_bits(input int memory);
    case (memory)
      0, 1, 2, 3: return 64;
      9:          return 48;
      default:    return 32;
    endcase
  endfunction

  function automatic string memory_name(input int memory);
    string names [MEMORIES];
    names = '{"u_tone_sine", "u_corr_sine", "u_tone_param", "u_tone_state", "u_hist0",
              "u_hist1", "u_hist2", "u_hist3", "u_coef", "u_corr_acc"};
    return names[memory];
  endfunction

  task automatic bist_expect(input logic [9:0] failed, input string label);
    command(DO_BIST);
    wait_status(ST_BIST_DONE, 1'b1, 2.0e6, label);
    reg_check(REG_BIST_RESULT, 64'(failed), {64{1'b1}});
    reg_check(REG_STATUS, (failed != 10'd0) ? 64'h1018 : 64'h0008, 64'h101F);
    ring_nop();
    if (stat_fault !== (failed != 10'd0))
      fail($sformatf("stat_fault %b after BIST with %s", stat_fault, label));
  endtask

  // The host writes a background to the word and to every word one address
  // bit away, and only the planted bit may read back otherwise. The
  // correlator's sine table takes its writes through target 0.
  task automatic check_stuck_word(input int memory, input int word, input int position, input bit level);
    logic [3:0]  target;
    logic [3:0]  write_target;
    logic [63:0] background;
    logic [63:0] expected;
    int          address_bits;

    target = 4'(memory);
    write_target = (memory == 1) ? MEM_SINE : target;
    background = level ? 64'd0 : {64{1'b1}};
    address_bits = (mem_words(target) == 64) ? 6 : 8;
    mem_write(write_target, 8'(word), background);
    for (int k = 0; k < address_bits; k++)
      mem_write(write_target, 8'(word ^ (1 << k)), background);
    expected = background;
    expected[position] = level;
    mem_check(target, 8'(word), expected, {64{1'b1}});
    for (int k = 0; k < address_bits; k++)
      mem_check(target, 8'(word ^ (1 << k)), background, {64{1'b1}});
    ring_nop();
  endtask

  // A stuck bit in one memory: BIST_RESULT must name that memory alone, and
  // the host finds the word and bit by reading back.
  task automatic check_single_fault(input int memory, input bit level);
    int word;
    int position;
    int errors_before;
    errors_before = errors;
    word = $urandom % mem_words(4'(memory));
    position = $urandom % memory_bits(memory);
    ldg_fault_pkg::clear_all();
    ldg_fault_pkg::plant(memory, word, position, level);
    note($sformatf("%s word %0d bit %0d stuck at %0b", memory_name(memory), word, position, level));
    bist_expect(10'(1 << memory), $sformatf("%s stuck", memory_name(memory)));
    check_stuck_word(memory, word, position, level);
    ldg_fault_pkg::clear_all();
    if (errors == errors_before)
      note($sformatf("BIST_RESULT named %s, and word %0d alone read back bit %0d as %0b", memory_name(memory),
                     word, position, level));
  endtask

  // A comparator bit that never flags hides only faults in its own bit, so
  // every bit position of every memory gets a BIST of its own.
  task automatic check_fault_sweep();
    for (int position = 0; position < 64; position++) begin
      ldg_fault_pkg::clear_all();
      for (int memory = 0; memory < MEMORIES; memory++)
        ldg_fault_pkg::plant(memory, $urandom % mem_words(4'(memory)), position % memory_bits(memory),
                             1'($urandom));
      bist_expect(10'h3FF, $sformatf("bit %0d stuck in every memory", position));
    end
    ldg_fault_pkg::clear_all();
  endtask

  task automatic check_planted_faults();
    note("stuck bit in one memory: BIST_RESULT, stat_fault and readback");
    check_single_fault(0, 1'b0);
    check_single_fault(1 + $urandom % (MEMORIES - 1), 1'b1);
    note("stuck bit in every memory, each bit position in turn");
    check_fault_sweep();
    note("BIST length from IDLE and from RUN");
    check_bist_length();
    note("clean BIST after the planted faults");
    bist_expect(10'd0, "no fault");
  endtask

  // ==========================================================================
  // bist, continued: length of the BIST state on stat_fault
  // ==========================================================================
  // BIST_RESULT clears one cycle after the state enters BIST and is set one
  // cycle after it leaves, and stat_fault follows a cycle later. With a stuck
  // bit that the previous BIST reported too, stat_fault is therefore low for
  // exactly the length of the BIST state.
  //
  // A STATUS read cannot be timed to the end of the state. Its frame would
  // have to end 2,578 or 2,579 clk edges after the command's, and frame ends
  // 419 and 420 ring_clk periods apart are 2,574 or 2,575 and 2,580 or 2,581
  // clk edges apart.
  localparam int BIST_IDLE_CYCLES = 2577;
  localparam int BIST_RUN_CYCLES  = 2576;

  realtime fault_fall_ns = 0.0;
  realtime fault_rise_ns = 0.0;

  always @(negedge stat_fault)
    fault_fall_ns = $realtime;

  always @(posedge stat_fault)
    fault_rise_ns = $realtime;

  task automatic check_bist_cycles(input int expected, input string label);
    realtime fall_before;
    int      cycles;
    if (stat_fault !== 1'b1)
      fail($sformatf("stat_fault low ahead of the BIST %s", label));
    fall_before = fault_fall_ns;
    command(DO_BIST);
    wait_status(ST_BIST_DONE, 1'b1, 2.0e6, label);
    if (fault_fall_ns == fall_before || fault_rise_ns < fault_fall_ns) begin
      fail($sformatf("stat_fault did not fall and rise again over the BIST %s", label));
      return;
    end
    cycles = $rtoi((fault_rise_ns - fault_fall_ns) / clk_ns + 0.5);
    note($sformatf("BIST state %s: %0d cycles", label, cycles));
    if (cycles != expected)
      fail($sformatf("BIST state %s lasted %0d cycles, expected %0d", label, cycles, expected));
  endtask

  // The stuck bit sits in the correlator's sine table, which leaves the codes
  // of the run alone.
  task automatic check_bist_length();
    ldg_fault_pkg::clear_all();
    ldg_fault_pkg::plant(1, $urandom % 256, $urandom % 64, 1'($urandom));
    check_bist_cycles(BIST_IDLE_CYCLES, "from IDLE");
    reg_write(REG_CONTROL, 64'h1);
    expect_none();
    start_run(1'b0);
    check_bist_cycles(BIST_RUN_CYCLES, "from RUN");
    ldg_fault_pkg::clear_all();
  endtask

  // ==========================================================================
  // mbist: March C- and a stuck bit in each memory in turn
  // ==========================================================================
  // Kept short for runs on the final netlist. +stuck=MEMORY,WORD,BIT,LEVEL
  // plants a fault that the run does not expect, which must fail it.
  task automatic run_mbist();
    string stuck;
    int    memory;
    int    word;
    int    position;
    int    level;

    watchdog_ns = 4.0e6;
    read_case("base");
    ldg_fault_pkg::clear_all();
    power_up();

    if ($value$plusargs("stuck=%s", stuck)) begin
      if ($sscanf(stuck, "%d,%d,%d,%d", memory, word, position, level) != 4)
        fail($sformatf("+stuck=%s is not MEMORY,WORD,BIT,LEVEL", stuck));
      note($sformatf("unexpected fault: memory %0d word %0d bit %0d stuck at %0d", memory, word, position, level));
      ldg_fault_pkg::plant(memory, word, position, 1'(level));
    end
    note("March C- on all ten memories");
    bist_expect(10'd0, "no fault planted");

    for (memory = 0; memory < MEMORIES; memory++)
      check_single_fault(memory, 1'($urandom));

    note("March C- again with no fault");
    bist_expect(10'd0, "faults removed");
  endtask

  // ==========================================================================
  // overload: the detector forced from the host, square waves elsewhere
  // ==========================================================================
  // Inputs saturate ahead of the shaper, so CONTROL.overload_test doubles
  // the input of channels 0 and 2 to trip the detector, while channels 1 and
  // 3 carry full-scale square waves that must not trip it. The model gives
  // every code, the mute after each trip included.
  task automatic run_overload();
    logic [63:0] status;
    logic [3:0]  tripped;
    longint      trip_code;

    watchdog_ns = 9.0e6;
    read_case("overload");
    power_up();
    adc_enable = 1'b1;
    adc_start_ns = $realtime;
    load_case("overload");
    reg_write(REG_CONTROL, case_control());
    run_case_prefix(1'b1);
    play_changes();
    trip_code = info_int("overload_code");
    tripped = 4'(info_int("overload_mask"));
    wait_codes(trip_code + 16);
    if (stat_fault !== 1'b1)
      fail("stat_fault low after the overload");
    reg_check(REG_STATUS, {50'd0, 1'b1, 4'd0, tripped, 5'b10001}, 64'h3FFF);

    // The doubled input trips the detector again after every trip, so the
    // test bit goes first; the channels stay muted until the next start.
    reg_write(REG_CONTROL, case_control() & ~64'h00F0_0000);
    command(DO_CLEAR_STATUS);
    reg_check(REG_STATUS, 64'h2001, 64'h3FFF);
    if (stat_fault !== 1'b0)
      fail("stat_fault high after clear_status");
    wait_codes(expect_count);
    note($sformatf("%0d run codes matched the model", codes_compared));
    stop_run();

    note("a start clears the overload mute");
    expect_none();
    reg_write(REG_CONTROL, case_control() & ~64'h00F0_0000);
    ring_play({case_dir, "/tones.hex"});
    live_codes_clear();
    start_run(1'b0);
    command(DO_CLEAR_STATUS);
    wait_codes(trip_code + 1280);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (live_codes[channel] == 0)
        fail($sformatf("channel %0d still muted after a new start", channel));
    read_status(status);
    if (status[8:5] != 4'd0 || stat_fault !== 1'b0)
      fail($sformatf("overload without overload_test, STATUS %016h", status));
    stop_run();
  endtask

  // ==========================================================================
  // adapt_delay and adapt_ppm: convergence through the real path delay
  // ==========================================================================
  task automatic run_adapt(input bit offset_clock);
    real         first_level [CHANNELS][HARMONICS + 1];
    real         after;
    real         factor;
    longint      periods;
    longint      last;
    logic [63:0] data;
    realtime     slot_target;
    int          terms_first[$];
    int          terms_held[$];
    int          terms_last[$];
    int          change;
    longint      held_periods;

    watchdog_ns = 12.0e6;
    read_case("adapt");
    power_up();
    load_case("adapt");
    adc_from_case(1'b1);
    write_offsets();
    reg_write(REG_CONTROL, case_control() & ~64'h2);
    expect_none();
    start_run(1'b1);
    adc_run_start = run_start_ns;

    // The first frame is placed so that one channel's slot hand-off sits a
    // few cycles ahead of a tone's write-back and, with the bit clock slow,
    // drifts across it during the run.
    if (offset_clock) begin
      slot_target = run_cycle_time(2, int'(info_int("sweep_cycle")));
      adc_start_ns = slot_target - (32 * info_int("sweep_channel") + 24) * bclk_ns + tdm_drive_ns
                     - HANDOFF_CYCLES * clk_ns - 0.5 * bclk_ns;
    end else
      adc_start_ns = $realtime + ($urandom % 5000);
    adc_clear_record();
    adc_enable = 1'b1;
    read_probe_terms(terms_first);

    // Adaptation starts once the tone has passed the filters, so the first
    // residual is measured on the settled path before any update reaches it.
    // It runs with lms_shift 31 first, where a window's update moves no term
    // by more than one LSB, and then with the case's step size.
    periods = info_int("periods");
    factor = info("factor");
    wait_until(run_start_ns + (SETTLED_PERIODS - 2) * PERIOD_CYCLES * clk_ns);
    reg_write(REG_CONTROL, case_control() | 64'h1F00);
    wait_until(run_start_ns + (SETTLED_PERIODS + 72) * PERIOD_CYCLES * clk_ns);
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int order = 2; order <= HARMONICS; order++)
        first_level[channel][order] = residual(channel, order, frame_at_period(SETTLED_PERIODS), 3);

    note("terms under lms_shift 31");
    read_probe_terms(terms_held);
    reg_read(REG_ADAPT_LATENCY, data);
    if (data[15:0] == 16'd0)
      fail("no LMS update under lms_shift 31");
    largest_change(terms_first, terms_held, change);
    note($sformatf("largest H2 or H3 term change under lms_shift 31: %0d", change));
    if (change > 2)
      fail($sformatf("a term moved by %0d under lms_shift 31", change));
    reg_write(REG_CONTROL, case_control());
    held_periods = run_period_now() - (SETTLED_PERIODS - 2);
    wait_until(run_start_ns + (periods + held_periods) * PERIOD_CYCLES * clk_ns);

    if (offset_clock)
      note($sformatf("slot %0d hand-off moved from cycle %0.1f to %0.1f of the sample period",
                     info_int("sweep_channel"), handoff_cycle(0), handoff_cycle(adc_frame_count - 1)));
    note($sformatf("harmonic residual at the converter, first and after %0d periods", periods));
    for (int channel = 0; channel < CHANNELS; channel++) begin
      last = adc_frame_count - longint'(4 * frames_per_period(channel)) - 2;
      for (int order = 2; order <= HARMONICS; order++) begin
        after = residual(channel, order, last, 4);
        $display("  channel %0d H%0d: %9.0f -> %9.0f", channel, order, first_level[channel][order], after);
        if (!(after * factor < first_level[channel][order]))
          fail($sformatf("channel %0d H%0d residual fell from %0.0f to %0.0f, less than %0.0f times",
                         channel, order, first_level[channel][order], after, factor));
      end
    end
    reg_read(REG_ADAPT_LATENCY, data);
    $display("adaptation latency: last %0d, largest %0d cycles", data[15:0], data[31:16]);
    if (data[15:0] == 16'd0 || data[31:16] > 16'(ADAPT_BOUND))
      fail($sformatf("ADAPT_LATENCY %016h", data));
    read_probe_terms(terms_last);
    largest_change(terms_held, terms_last, change);
    data = case_control();
    note($sformatf("largest H2 or H3 term change under lms_shift %0d: %0d", data[12:8], change));
    check_status_clean("adapt");
    stop_run();
  endtask

  // H2 and H3 terms of every channel, I then Q
  task automatic read_probe_terms(ref int terms[$]);
    logic [63:0] word;
    terms.delete();
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int k = 1; k <= 2; k++)
        for (int quadrature = 0; quadrature < 2; quadrature++) begin
          mem_read(quadrature ? MEM_STATE : MEM_PARAM, 8'(9 * channel + k), word);
          terms.push_back(int'($signed(word[63:48])));
        end
  endtask

  task automatic largest_change(ref int first[$], ref int second[$], output int change);
    int difference;
    change = 0;
    if (first.size() != second.size()) begin
      fail("probed term lists differ in length");
      return;
    end
    foreach (first[index]) begin
      difference = (second[index] > first[index]) ? second[index] - first[index] : first[index] - second[index];
      if (difference > change)
        change = difference;
    end
  endtask

  // ==========================================================================
  // restart: stop, BIST and start mid-run; host terms and the first update
  // ==========================================================================
  task automatic run_restart();
    logic [63:0] data;
    logic [15:0] host;
    int          tone;

    watchdog_ns = 14.0e6;
    read_case("base");
    power_up();
    adc_enable = 1'b1;
    adc_start_ns = $realtime;
    load_case("base");
    adc_from_case(1'b0);
    reg_write(REG_CONTROL, case_control());

    note("stop at a random code, restart with the start phases");
    run_case_prefix(1'b1);
    wait_codes(1000 + $urandom % 6000);
    wait_clk($urandom % 5);
    stop_run();
    ring_play({case_dir, "/tones.hex"});
    run_case_prefix(1'b0);
    wait_codes(expect_count);
    note($sformatf("%0d run codes matched the model after a stop", codes_compared));

    note("BIST in RUN, reload, restart");
    wait_clk($urandom % 5);
    command(DO_BIST);
    wait_stat_run(1'b0, 1000.0, "BIST in RUN");
    expect_none();
    run_bist_to_end("restart");
    load_case("base");
    reg_write(REG_CONTROL, case_control());
    run_case_prefix(1'b1);
    wait_codes(expect_count);
    note($sformatf("%0d run codes matched the model after BIST", codes_compared));
    stop_run();

    note("host terms survive the first LMS updates");
    expect_none();
    ring_play({case_dir, "/tones.hex"});
    adc_from_case(1'b1);
    write_offsets();
    reg_write(REG_CONTROL, 64'(info_int("terms_control")));
    start_run(1'b1);
    adc_run_start = run_start_ns;
    wait_until(run_start_ns + info_int("terms_wait_periods") * PERIOD_CYCLES * clk_ns);
    reg_read(REG_ADAPT_LATENCY, data);
    if (data[15:0] == 16'd0)
      fail("no LMS update ahead of the term check");
    for (int index = 0; index < info_int("terms"); index++) begin
      tone = int'(info_int($sformatf("term%0d_tone", index)));
      host = 16'(info_int($sformatf("term%0d_value", index)));
      mem_read(info_int($sformatf("term%0d_quadrature", index)) ? MEM_STATE : MEM_PARAM, 8'(tone), data);
      if ($signed(data[63:48]) - $signed(host) > 4 || $signed(host) - $signed(data[63:48]) > 4)
        fail($sformatf("tone %0d term %04h after updates, host wrote %04h", tone, data[63:48], host));
    end
    stop_run();
  endtask

  // ==========================================================================
  // capture: capture mode, with clk clocking the TDM and ring flops
  // ==========================================================================
  // One frame of four random slots, driven at 40% of the clk period after each
  // edge while tdm_bclk keeps running.
  task automatic tdm_frame_on_clk();
    logic [23:0] sample;
    int          position;
    @(posedge clk);
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      #(0.4 * clk_ns);
      position = bit_index % 32;
      if (position == 0)
        sample = 24'($urandom);
      tdm_fs = (bit_index == 0);
      tdm_sd = (position < 24) ? sample[23 - position] : 1'($urandom);
      @(posedge clk);
    end
    #(0.4 * clk_ns);
    tdm_fs = 1'b0;
    tdm_sd = 1'b0;
  endtask

  // The mode pins change only while rst_n is low.
  task automatic enter_mode(input logic capture);
    ring_suspend = 1'b1;
    rst_n = 1'b0;
    #(RESET_MIN_NS);
    test_mode = capture;
    ring_on_clk = capture;
    adc_detached = capture;
    tdm_fs = 1'b0;
    tdm_sd = 1'b0;
    #(RESET_MIN_NS);
  endtask

  task automatic run_capture();
    logic [63:0] pattern;

    watchdog_ns = 2.0e6;
    read_case("base");

    note("capture mode: ring on clk");
    enter_mode(1'b1);
    rst_n = 1'b1;
    ring_after_reset();
    reg_check(REG_ID, chip_id(), {64{1'b1}});
    pattern = {$urandom, $urandom};
    reg_write(REG_SCRATCH, pattern);
    reg_check(REG_SCRATCH, pattern, {64{1'b1}});
    wait_clk(2 * CLEAR_CYCLES);
    reg_check(REG_STATUS, 64'd0, {64{1'b1}});

    note("capture mode: macro access through the root gate");
    mem_write(4'd5, 8'h5A, pattern);
    mem_write(MEM_ACC, 8'h21, ~pattern);
    mem_check(4'd5, 8'h5A, pattern, {64{1'b1}});
    mem_check(MEM_ACC, 8'h21, ~pattern, {64{1'b1}});
    reg_check(REG_STATUS, 64'd0, {64{1'b1}});

    note("capture mode: TDM frame on clk");
    tdm_frame_on_clk();
    wait_clk(8);
    reg_check(REG_STATUS, 64'h2000, {64{1'b1}});
    reg_check(REG_SCRATCH, pattern, {64{1'b1}});
    ring_nop();

    note("functional mode after capture");
    enter_mode(1'b0);
    power_up();
    reg_check(REG_STATUS, 64'd0, {64{1'b1}});
    reg_check(REG_SCRATCH, 64'd0, {64{1'b1}});
    adc_single_frame($realtime);
    wait (adc_frames_left == 0);
    wait_until(adc_frame_edge + 128.0 * bclk_ns);
    reg_check(REG_STATUS, 64'h2000, {64{1'b1}});
    ring_nop();
  endtask
