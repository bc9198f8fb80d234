#!/usr/bin/env python3
# ==============================================================================
# ldg_tone.py
# Bit-exact tone engine model
# ==============================================================================
# tone_run(param, state, table, periods) -> (samples int64[periods, 4], state uint64[64])

import numpy as np

# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------
CHANNELS        = 4
TONES_PER_CHAN  = 9
TONES           = CHANNELS * TONES_PER_CHAN
PERIOD_CYCLES   = 640
PHASE_BITS      = 48
PHASE_MASK      = (1 << PHASE_BITS) - 1
FUND_SHIFT      = 15
HARM_SHIFT      = 21
SAMPLE_MAX      = (1 << 23) - 1
SAMPLE_MIN      = -(1 << 23)

# fixed schedule of the RTL, cycles within the sample period
ISSUE_SPACING   = 4
TONE_WB         = 5
TONE_VALID_CYC  = 160


def signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= (1 << (bits - 1)), value - (1 << bits), value)


def field_amplitude(word):
    return int(signed(int(word) >> 48, 16))


def field_phase(word):
    return int(word) & PHASE_MASK


# ------------------------------------------------------------------------------
# Table lookup
# ------------------------------------------------------------------------------
def lookup(table, phase26, cosine=False):
    """Signed 24-bit sine (or cosine) of a 26-bit phase: quadrant, index, fraction."""
    table = np.asarray(table, dtype=np.uint64)
    phase26 = np.asarray(phase26, dtype=np.int64) & ((1 << 26) - 1)
    quadrant = (phase26 >> 24) & 3
    if cosine:
        quadrant = (quadrant + 1) & 3
    offset = phase26 & ((1 << 24) - 1)
    mirror = (quadrant & 1) == 1
    offset = np.where(mirror, offset ^ ((1 << 24) - 1), offset)
    index = offset >> 16
    frac = offset & 0xFFFF

    words = table[index]
    value = (words >> np.uint64(36)).astype(np.int64)
    slope = ((words >> np.uint64(14)) & np.uint64((1 << 22) - 1)).astype(np.int64)
    curv = (words & np.uint64((1 << 14) - 1)).astype(np.int64)

    square = (frac * frac) >> 16
    y = value + ((slope * frac) >> 16) - ((curv * square) >> 16)
    magnitude = ((y + 16) >> 5) & ((1 << 23) - 1)
    return np.where((quadrant >> 1) == 1, -magnitude, magnitude)


def round_shift(product, shift):
    return (product + (1 << (shift - 1))) >> shift


# ------------------------------------------------------------------------------
# Tone engine
# ------------------------------------------------------------------------------
def tone_run(param, state, table, periods):
    """Samples of `periods` sample periods and the state memory after them.

    param, state: 64 words each (u_tone_param, u_tone_state), table: 256 words.
    Row p of the result holds the four channel samples of sample period p,
    which appear on tone_sample at cycle TONE_VALID_CYC of that period.
    """
    param = [int(w) for w in param]
    state = [int(w) for w in state]
    count = np.arange(periods, dtype=np.uint64)
    samples = np.zeros((periods, CHANNELS), dtype=np.int64)

    for channel in range(CHANNELS):
        total = np.zeros(periods, dtype=np.int64)
        for k in range(TONES_PER_CHAN):
            tone = TONES_PER_CHAN * channel + k
            increment = field_phase(param[tone])
            start = field_phase(state[tone])
            phase = ((np.uint64(start) + np.uint64(increment) * count) & np.uint64(PHASE_MASK)).astype(np.int64)
            phase26 = phase >> 22
            in_phase = field_amplitude(param[tone])
            sine = lookup(table, phase26)
            if k == 0:
                total += round_shift(in_phase * sine, FUND_SHIFT)
            else:
                quadrature = field_amplitude(state[tone])
                cosine = lookup(table, phase26, cosine=True)
                total += round_shift(in_phase * sine, HARM_SHIFT)
                total += round_shift(quadrature * cosine, HARM_SHIFT)
        samples[:, channel] = np.clip(total, SAMPLE_MIN, SAMPLE_MAX)

    for tone in range(TONES):
        increment = field_phase(param[tone])
        phase = (field_phase(state[tone]) + periods * increment) & PHASE_MASK
        state[tone] = (state[tone] & ~PHASE_MASK & ((1 << 64) - 1)) | phase

    return samples, np.array(state, dtype=np.uint64)


def period_start_phase(state_word, param_word, period):
    """Phase of a tone used in sample period `period` counted from the run start."""
    return (field_phase(state_word) + period * field_phase(param_word)) & PHASE_MASK


# ------------------------------------------------------------------------------
# Helpers for configuration
# ------------------------------------------------------------------------------
def increment_for(frequency_hz, sample_rate_hz=192000.0):
    return int(round(frequency_hz / sample_rate_hz * (1 << PHASE_BITS))) & PHASE_MASK


def pack_word(high16, low48):
    return ((int(high16) & 0xFFFF) << 48) | (int(low48) & PHASE_MASK)


if __name__ == "__main__":
    import os
    import sys

    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import gen_sine

    words = gen_sine.build_table()
    param = [0] * 64
    state = [0] * 64
    param[0] = pack_word(0x7FFF, increment_for(1000.0))
    out, _ = tone_run(param, state, words, 192)
    spectrum = np.abs(np.fft.rfft(out[:, 0] / float(1 << 23)))
    peak = int(np.argmax(spectrum))
    floor = np.max(np.delete(spectrum, [peak - 1, peak, peak + 1])) / spectrum[peak]
    print(f"1 kHz full scale: bin {peak}, largest spur {20 * np.log10(floor):.1f} dBc")
