# ============================================================================
# ldg_filters.py
# Bit-exact half-band and CIC interpolators
# ============================================================================

import numpy as np

SAMPLE_BITS = 24
SAMPLE_MAX = (1 << (SAMPLE_BITS - 1)) - 1
SAMPLE_MIN = -(1 << (SAMPLE_BITS - 1))

# Half-band coefficients
COEF_BITS = 22
COEF_FRACTION = 21
HB1_TAPS = 255
HB2_TAPS = 63
HB1_BETA = 12.0
HB2_BETA = 13.0
HB1_WORDS = 64
HB2_WORDS = 16
HB1_DELAY_TAP = 63
HB2_DELAY_TAP = 15
ACC_BITS = 48

# CIC
CIC_ORDER = 5
CIC_RATE = 32
CIC_BITS = SAMPLE_BITS + 20
CIC_OUT_SHIFT = 18
CIC_OUT_BITS = CIC_BITS - CIC_OUT_SHIFT


def wrap(value, bits):
    value = np.asarray(value, dtype=np.int64)
    sign = np.int64(1) << (bits - 1)
    mask = (np.int64(1) << bits) - 1
    return ((value + sign) & mask) - sign


# ----------------------------------------------------------------------------
# Coefficients
# ----------------------------------------------------------------------------

def halfband_taps(taps, beta):
    # Kaiser-windowed half-band with interpolation gain 2 (centre tap 1)
    offset = np.arange(taps) - (taps - 1) // 2
    return np.sinc(offset / 2.0) * np.kaiser(taps, beta)


def quantized_words(taps, beta):
    # Unique coefficients of the even polyphase branch, words c = 0..taps//4
    ideal = halfband_taps(taps, beta)
    branch = ideal[0::2]
    words = np.round(branch[:len(branch) // 2] * (1 << COEF_FRACTION)).astype(np.int64)
    return words


HB1_COEF = quantized_words(HB1_TAPS, HB1_BETA)
HB2_COEF = quantized_words(HB2_TAPS, HB2_BETA)


def branch_from_words(words):
    return np.concatenate([words, words[::-1]])


def full_response(words, taps):
    # Realised impulse response, scaled to gain 2 (for inspection only)
    response = np.zeros(taps)
    response[0::2] = branch_from_words(words) / float(1 << COEF_FRACTION)
    response[(taps - 1) // 2] = 1.0
    return response


# ----------------------------------------------------------------------------
# Half-band interpolator
# ----------------------------------------------------------------------------

def round_saturate(acc):
    value = (acc + (1 << (COEF_FRACTION - 1))) >> COEF_FRACTION
    return np.clip(value, SAMPLE_MIN, SAMPLE_MAX)


def halfband(x, words, delay_tap):
    # Interpolate by 2: output 2n is the branch sum, output 2n+1 is x[n - delay_tap]
    x = np.asarray(x, dtype=np.int64)
    branch = branch_from_words(words)
    length = len(branch)
    padded = np.concatenate([np.zeros(length - 1, dtype=np.int64), x])
    out = np.empty(2 * len(x), dtype=np.int64)
    for n in range(len(x)):
        window = padded[n:n + length][::-1]
        acc = int(np.dot(window, branch))
        out[2 * n] = round_saturate(acc)
        out[2 * n + 1] = padded[n + length - 1 - delay_tap]
    return out


def hb1(x):
    return halfband(x, HB1_COEF, HB1_DELAY_TAP)


def hb2(x):
    return halfband(x, HB2_COEF, HB2_DELAY_TAP)


# ----------------------------------------------------------------------------
# CIC interpolator
# ----------------------------------------------------------------------------

def cic(x, entry_step, steps):
    # x[r] enters the integrators at step 32 r + entry_step. Returns the last
    # integrator after every step 0..steps-1 (CIC_BITS wide, non-delaying form).
    x = np.asarray(x, dtype=np.int64)
    comb = x.copy()
    for _ in range(CIC_ORDER):
        comb = wrap(comb - np.concatenate([[0], comb[:-1]]), CIC_BITS)
    stuffed = np.zeros(steps, dtype=np.int64)
    index = entry_step + CIC_RATE * np.arange(len(comb))
    keep = index < steps
    stuffed[index[keep]] = comb[keep]
    value = stuffed
    for _ in range(CIC_ORDER):
        value = wrap(np.cumsum(value), CIC_BITS)
    return value


def cic_output(value):
    return value >> CIC_OUT_SHIFT
