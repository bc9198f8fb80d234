// ============================================================================
// ldg_tb_adc.svh
// Analyzer ADC model on the TDM input
// ============================================================================

  // ==========================================================================
  // Reconstruction of the DAC output
  // ==========================================================================
  // A moving sum of 32 codes, three times in cascade, runs at the code rate
  // (sinc^3 with nulls at multiples of 768 kHz, 0.94 at 86 kHz). Each
  // filtered value is kept with its capture time, so the ADC can pick the
  // signal at any delay.
  localparam int  ADC_STAGES      = 3;
  localparam int  ADC_LENGTH      = 32;
  localparam int  ADC_KEEP        = 2048;
  localparam real ADC_FILTER_GAIN = 32768.0;
  localparam int  ADC_RECORD      = 8192;
  localparam int  HARMONICS       = 9;
  localparam real PI              = 3.14159265358979;

  // A code launched at the end of cycle 5j + 4 is sampled by the DAC three
  // cycles later and held for five, so its centre lies 10.5 cycles after the
  // start of cycle 5j. A filtered value stands for the centre of its taps.
  localparam real CODE_CENTRE_CYCLES = 10.5;
  localparam real ADC_CENTRE_CYCLES  = ADC_STAGES * (ADC_LENGTH - 1) / 2.0 * 5.0 - 2.5;

  longint  adc_line [CHANNELS][ADC_STAGES][ADC_LENGTH];
  longint  adc_sum [CHANNELS][ADC_STAGES];
  longint  adc_filtered [CHANNELS][ADC_KEEP];
  realtime adc_filtered_time [ADC_KEEP];
  longint  adc_count = 0;

  task automatic adc_reset_filter();
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int stage = 0; stage < ADC_STAGES; stage++) begin
        adc_sum[channel][stage] = 0;
        for (int tap = 0; tap < ADC_LENGTH; tap++)
          adc_line[channel][stage][tap] = 0;
      end
    for (int index = 0; index < ADC_KEEP; index++) begin
      adc_filtered_time[index] = 0.0;
      for (int channel = 0; channel < CHANNELS; channel++)
        adc_filtered[channel][index] = 0;
    end
    adc_count = 0;
  endtask

  task automatic adc_push(input logic [5:0] codes [CHANNELS]);
    int     tap;
    longint value;
    tap = int'(adc_count % ADC_LENGTH);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      value = $isunknown(codes[channel]) ? 0 : longint'(codes[channel]) - 32;
      for (int stage = 0; stage < ADC_STAGES; stage++) begin
        adc_sum[channel][stage] += value - adc_line[channel][stage][tap];
        adc_line[channel][stage][tap] = value;
        value = adc_sum[channel][stage];
      end
      adc_filtered[channel][adc_count % ADC_KEEP] = value;
    end
    adc_filtered_time[adc_count % ADC_KEEP] = $realtime;
    adc_count++;
  endtask

  // Latest filtered value captured at or before a time, -1 if none.
  function automatic longint adc_index(input realtime at);
    longint index;
    index = adc_count - 1;
    while (index >= 0 && index > adc_count - ADC_KEEP && adc_filtered_time[index % ADC_KEEP] > at)
      index--;
    if (index < 0 || adc_filtered_time[index % ADC_KEEP] > at)
      return -1;
    return index;
  endfunction

  // Filtered DAC output, full scale of the DAC = 1.0.
  function automatic real adc_analog(input int channel, input longint index);
    if (index < 0)
      return 0.0;
    return adc_filtered[channel][index % ADC_KEEP] / ADC_FILTER_GAIN / 32.0;
  endfunction

  // Amplitude response of the filter at a frequency given in cycles per code.
  function automatic real adc_droop(input real cycles_per_code);
    real ratio;
    if (cycles_per_code <= 0.0)
      return 1.0;
    ratio = $sin(PI * cycles_per_code * ADC_LENGTH) / (ADC_LENGTH * $sin(PI * cycles_per_code));
    return ratio * ratio * ratio;
  endfunction

  // ==========================================================================
  // Converter: delay, distortion, notch and scaling
  // ==========================================================================
  // The path adds harmonics of known amplitude in phase with the fundamental
  // at the sampled instant, each at its own fixed phase. Like an analyzer,
  // the converter can subtract the known fundamental and amplify the rest.
  localparam real ADC_FULL_SCALE = 4194304.0;
  real     adc_delay_ns = 2000.0;
  real     adc_gain [CHANNELS];
  bit      adc_notch    = 1'b0;
  real     adc_fundamental [CHANNELS];
  real     adc_distortion [CHANNELS][HARMONICS + 1];
  real     adc_increment [CHANNELS];
  real     adc_phase [CHANNELS];
  real     adc_delay_codes = 0.0;
  realtime adc_run_start = 0.0;

  // Run code index at the centre time of a filtered value. The tone reaches
  // the output at the chain's delay, so harmonics and notch start there; the
  // filters' step response is short enough to leave that edge sharp.
  function automatic real adc_content_code(input longint index);
    return ((adc_filtered_time[index % ADC_KEEP] - adc_run_start) / clk_ns - ADC_CENTRE_CYCLES
            - CODE_CENTRE_CYCLES) / 5.0;
  endfunction

  // Phase of the fundamental, in turns, at the centre time of a filtered value.
  function automatic real adc_turns(input int channel, input longint index);
    real code;
    real turns;
    code = adc_content_code(index);
    turns = (adc_phase[channel] + adc_increment[channel] * (code - adc_delay_codes) / 128.0) / 281474976710656.0;
    return turns - $floor(turns);
  endfunction

  function automatic logic [23:0] adc_convert(input int channel, input realtime at);
    real    y;
    real    turns;
    longint code;
    longint index;
    index = adc_index(at - adc_delay_ns);
    y = adc_analog(channel, index);
    if (index >= 0 && adc_fundamental[channel] > 0.0 && adc_content_code(index) >= adc_delay_codes) begin
      turns = adc_turns(channel, index);
      for (int order = 2; order <= HARMONICS; order++)
        y += adc_fundamental[channel] * adc_distortion[channel][order] * $sin(2.0 * PI * (order * turns + 0.1 * order));
      if (adc_notch)
        y -= adc_fundamental[channel] * $sin(2.0 * PI * turns);
    end
    y *= adc_gain[channel];
    code = (y < 0.0) ? -longint'(-y + 0.5) : longint'(y + 0.5);
    if (code > 8388607)
      code = 8388607;
    if (code < -8388608)
      code = -8388608;
    return code[23:0];
  endfunction

  // ==========================================================================
  // TDM serializer
  // ==========================================================================
  // Bits change tdm_drive_ns after the rising bit clock edge that sampled the
  // previous bit, inside the 2 to 18 ns input delay. The eight bits after
  // each sample are random, since the receiver must ignore them.
  bit          adc_enable   = 1'b0;
  bit          adc_detached = 1'b0;
  realtime     adc_start_ns = 0.0;
  longint      adc_frames_left = -1;
  realtime     adc_frame_edge  = 0.0;
  real         tdm_drive_ns = 10.0;
  int          adc_bit      = 0;
  logic [23:0] adc_frame [CHANNELS];
  longint      adc_frame_count = 0;
  realtime     adc_frame_time [ADC_RECORD];
  int          adc_sent [CHANNELS][ADC_RECORD];

  initial begin : tdm_source
    int slot;
    int position;
    wait (clocks_ready);
    forever begin
      @(posedge tdm_bclk);
      #(tdm_drive_ns);
      if (adc_detached)
        continue;
      if (adc_bit == 0) begin
        if (!adc_enable || $realtime < adc_start_ns || adc_frames_left == 0) begin
          tdm_fs = 1'b0;
          tdm_sd = 1'b0;
          continue;
        end
        if (adc_frames_left > 0)
          adc_frames_left--;
        adc_frame_edge = $realtime - tdm_drive_ns + bclk_ns;
        for (int channel = 0; channel < CHANNELS; channel++) begin
          adc_frame[channel] = adc_convert(channel, $realtime);
          if (adc_frame_count < ADC_RECORD)
            adc_sent[channel][adc_frame_count] = $signed(adc_frame[channel]);
        end
        if (adc_frame_count < ADC_RECORD)
          adc_frame_time[adc_frame_count] = $realtime;
        adc_frame_count++;
      end
      slot = adc_bit / 32;
      position = adc_bit % 32;
      tdm_fs = (adc_bit == 0);
      tdm_sd = (position < 24) ? adc_frame[slot][23 - position] : 1'($urandom);
      adc_bit = (adc_bit + 1) % 128;
    end
  end

  task automatic adc_clear_record();
    adc_frame_count = 0;
  endtask

  task automatic adc_plain();
    adc_notch = 1'b0;
    adc_delay_codes = 0.0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      adc_gain[channel] = ADC_FULL_SCALE;
      adc_fundamental[channel] = 0.0;
      adc_increment[channel] = 0.0;
      adc_phase[channel] = 0.0;
      for (int order = 0; order <= HARMONICS; order++)
        adc_distortion[channel][order] = 0.0;
    end
  endtask

  // ==========================================================================
  // Harmonic analysis of the samples sent
  // ==========================================================================
  // Amplitude of one harmonic of a channel's fundamental over a block of
  // frames that spans whole fundamental periods, with a Hann window, so the
  // other harmonics fall on its nulls.
  function automatic real adc_harmonic(input int channel, input int order, input real cycles_per_frame,
                                       input longint first, input int length);
    real angle;
    real weight;
    real weights;
    real real_part;
    real imag_part;
    real_part = 0.0;
    imag_part = 0.0;
    weights = 0.0;
    for (int index = 0; index < length; index++) begin
      weight = 0.5 - 0.5 * $cos(2.0 * PI * (index + 0.5) / length);
      angle = 2.0 * PI * order * cycles_per_frame * (first + index);
      real_part += weight * adc_sent[channel][first + index] * $cos(angle);
      imag_part += weight * adc_sent[channel][first + index] * $sin(angle);
      weights += weight;
    end
    return 2.0 * $sqrt(real_part * real_part + imag_part * imag_part) / weights;
  endfunction
