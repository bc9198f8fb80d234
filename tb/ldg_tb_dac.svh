// ============================================================================
// ldg_tb_dac.svh
// DAC pin checks, code capture and code scoreboard
// ============================================================================

  // ==========================================================================
  // State
  // ==========================================================================
  bit          outputs_judged = 1'b0;
  realtime     launch_time_e  = 0.0;
  realtime     launch_time_s  = 0.0;
  realtime     rise_time_e    = 0.0;
  logic        stat_run_before = 1'b0;
  bit          launch_in_run  = 1'b0;
  longint      launch_index   = -1;
  logic [5:0]  captured [CHANNELS];

  // expected code sequence of a run, code j in entry j as {dac3, dac2, dac1, dac0}
  localparam int    EXPECT_MAX = 65536;
  localparam logic [23:0] EXPECT_EMPTY = 24'hFFFFFF;
  logic [23:0] expect_codes [0:EXPECT_MAX-1];
  longint      expect_count   = 0;
  bit          expect_enable  = 1'b0;
  longint      codes_compared = 0;
  int          code_errors    = 0;

  // throughput at the pins
  realtime     last_capture_e = 0.0;
  realtime     last_capture_s = 0.0;
  bit          last_capture_e_in_run = 1'b0;
  bit          last_capture_s_in_run = 1'b0;
  int          code_cycles_max = 0;

  function automatic real abs_real(input real value);
    return (value < 0.0) ? -value : value;
  endfunction

  function automatic logic [5:0] code_of(input logic [23:0] word, input int channel);
    return word[6 * channel +: 6];
  endfunction

  // ==========================================================================
  // Forwarded clocks
  // ==========================================================================
  // Each forwarded clock rises three clk cycles after a launch edge and falls
  // at the next launch edge, and both pins carry the same waveform.
  always @(posedge dac_clk_e) begin
    if (outputs_judged && abs_real($realtime - launch_time_e - 3.0 * clk_ns) > 0.01)
      fail($sformatf("dac_clk_e rose %0.3f ns after its fall, expected three clk cycles",
                     $realtime - launch_time_e));
    rise_time_e = $realtime;
  end

  always @(negedge dac_clk_e) begin
    if (outputs_judged && abs_real($realtime - rise_time_e - 2.0 * clk_ns) > 0.01)
      fail($sformatf("dac_clk_e high for %0.3f ns, expected two clk cycles", $realtime - rise_time_e));
    launch_time_e = $realtime;
  end

  always @(negedge dac_clk_s)
    launch_time_s = $realtime;

  initial forever begin : clock_pair
    @(dac_clk_e or dac_clk_s);
    #0.001;
    if (outputs_judged && dac_clk_s !== dac_clk_e)
      fail($sformatf("dac_clk_s %b differs from dac_clk_e %b", dac_clk_s, dac_clk_e));
  end

  // ==========================================================================
  // Launch-edge assertion
  // ==========================================================================
  // A code pin may change only in the time step of a launch edge, the clk
  // edge at which its forwarded clock falls. This is the proof behind the
  // multicycle path on the DAC outputs.
  initial forever begin : east_codes
    realtime changed;
    @(dac0_d or dac1_d);
    changed = $realtime;
    #0.001;
    if (outputs_judged && changed != launch_time_e)
      fail($sformatf("dac0_d/dac1_d changed %0.3f ns after the launch edge", changed - launch_time_e));
  end

  initial forever begin : south_codes
    realtime changed;
    @(dac2_d or dac3_d);
    changed = $realtime;
    #0.001;
    if (outputs_judged && changed != launch_time_s)
      fail($sformatf("dac2_d/dac3_d changed %0.3f ns after the launch edge", changed - launch_time_s));
  end

  // ==========================================================================
  // Run position of each launch
  // ==========================================================================
  // stat_run and the state change together, so the value before a launch
  // edge tells whether that edge launches a code of the run. Code j is
  // launched at the (j+1)-th launch edge after the edge at which RUN began.
  always @(negedge clk)
    stat_run_before <= stat_run;

  always @(negedge dac_clk_e) begin
    launch_in_run = (stat_run_before === 1'b1) && (rst_n === 1'b1);
    if (launch_in_run)
      launch_index++;
    else
      launch_index = -1;
  end

  // ==========================================================================
  // Capture and scoreboard
  // ==========================================================================
  always @(posedge dac_clk_e) begin
    captured[0] = dac0_d;
    captured[1] = dac1_d;
    captured[2] = dac2_d;
    captured[3] = dac3_d;
    if (outputs_judged)
      judge_codes();
    adc_push(captured);

    if (launch_in_run && last_capture_e_in_run)
      code_cycles_max = max_int(code_cycles_max, $rtoi(($realtime - last_capture_e) / clk_ns + 0.5));
    last_capture_e = $realtime;
    last_capture_e_in_run = launch_in_run;
  end

  always @(posedge dac_clk_s) begin
    if (launch_in_run && last_capture_s_in_run)
      code_cycles_max = max_int(code_cycles_max, $rtoi(($realtime - last_capture_s) / clk_ns + 0.5));
    last_capture_s = $realtime;
    last_capture_s_in_run = launch_in_run;
  end

  function automatic int max_int(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  // codes other than mute since the last clear, in RUN
  longint live_codes [CHANNELS] = '{0, 0, 0, 0};

  task automatic live_codes_clear();
    for (int channel = 0; channel < CHANNELS; channel++)
      live_codes[channel] = 0;
  endtask

  task automatic judge_codes();
    logic [5:0] wanted;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (launch_in_run && captured[channel] != MUTE_CODE)
        live_codes[channel]++;
      if ($isunknown(captured[channel])) begin
        code_fail(channel, "unknown code");
        continue;
      end
      if (!launch_in_run) begin
        if (captured[channel] != MUTE_CODE)
          code_fail(channel, $sformatf("code %0d where the mute code is due", captured[channel]));
        continue;
      end
      if (expect_enable && launch_index < expect_count) begin
        wanted = code_of(expect_codes[launch_index], channel);
        if (captured[channel] != wanted)
          code_fail(channel, $sformatf("code %0d, model %0d", captured[channel], wanted));
      end
    end
    if (launch_in_run && expect_enable && launch_index < expect_count)
      codes_compared++;
  endtask

  function automatic void code_fail(input int channel, input string message);
    code_errors++;
    if (code_errors <= 20)
      fail($sformatf("dac%0d_d run code %0d: %s", channel, launch_index, message));
  endfunction

  // ==========================================================================
  // Run helpers
  // ==========================================================================
  // Load a model code sequence; every code of the next run is judged against it.
  task automatic expect_run(input string path, input longint count);
    if (count > EXPECT_MAX) begin
      fail($sformatf("%s: %0d codes exceed the bench's %0d", path, count, EXPECT_MAX));
      count = EXPECT_MAX;
    end
    for (int index = 0; index < EXPECT_MAX; index++)
      expect_codes[index] = EXPECT_EMPTY;
    $readmemh(path, expect_codes, 0, int'(count) - 1);
    if (count == 0 || expect_codes[count - 1] === EXPECT_EMPTY || $isunknown(expect_codes[count - 1]))
      fail($sformatf("%s holds fewer than %0d codes", path, count));
    expect_count = count;
    expect_enable = 1'b1;
    codes_compared = 0;
  endtask
