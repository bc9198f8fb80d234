# ============================================================================
# ldg_shaper.py
# Bit-exact noise shaper with 6-bit quantizer
# ============================================================================

import os
import re

import numpy as np

STATE_BITS = 40
FRACTION_BITS = 20
LEVEL_MIN = -32
LEVEL_MAX = 31
MUTE_CODE = 32
OVERLOAD_COUNT = 8

MASK = (1 << STATE_BITS) - 1
SIGN = 1 << (STATE_BITS - 1)


PACKAGE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "ldg_coef_pkg.sv")


class Params:
    def __init__(self, order, digits, shifts, clamp_bits, input_digits):
        self.order = order
        self.digits = digits
        self.shifts = shifts
        self.clamp_bits = clamp_bits
        self.input_digits = input_digits


def _table(text, name):
    match = re.search(name + r"\s*(\[[^=]*)=\s*('\{.*?\});", text, re.S)
    if not match:
        raise ValueError(f"{name} missing from {PACKAGE}")
    body = match.group(2).replace("'{", "[").replace("}", "]")
    return eval(body, {"__builtins__": {}})


def load(order, package=PACKAGE):
    # Shaper tables of one order from the generated package
    with open(package) as handle:
        text = handle.read()
    index = order - 5
    sign = _table(text, "SHAPER_DIGIT_SIGN")[index]
    shift = _table(text, "SHAPER_DIGIT_SHIFT")[index]
    digits = []
    for i in range(order):
        digits.append([(s, p) for s, p in zip(sign[i], shift[i]) if s != 0])
    shifts = _table(text, "SHAPER_STAGE_SHIFT")[index][:order]
    clamp_bits = _table(text, "SHAPER_CLAMP_BITS")[index][:order]
    in_sign = _table(text, "SHAPER_INPUT_SIGN")[index]
    in_shift = _table(text, "SHAPER_INPUT_SHIFT")[index]
    input_digits = [(s, p) for s, p in zip(in_sign, in_shift) if s != 0]
    return Params(order, digits, shifts, clamp_bits, input_digits)


def scale_input(sample, params, overload_test=False):
    # CIC output (26 bits, full scale 2^25) to quantizer steps with FRACTION_BITS fraction bits
    sample = np.asarray(sample, dtype=np.int64)
    total = np.zeros_like(sample)
    for sign, shift in params.input_digits:
        total = total + sign * (sample >> shift)
    if overload_test:
        total = total * 2
    return total


def wrap(value):
    value = np.asarray(value, dtype=np.int64)
    return ((value + SIGN) & MASK) - SIGN


class ShaperResult:
    def __init__(self, codes, levels, overload, overload_code, saturated, clamped, peak):
        self.codes = codes
        self.overload_code = overload_code
        self.levels = levels
        self.overload = overload
        self.saturated = saturated
        self.clamped = clamped
        self.peak = peak


def run(u, digits, shifts, clamp_bits, overload_count=OVERLOAD_COUNT):
    # u: int64 array [batch, n] or [n], input in quantizer steps with FRACTION_BITS fraction bits
    # digits: per state a list of (sign, shift), weight sum(sign * 2**-shift)
    # shifts: per state the right shift of the previous state at its input (first entry unused)
    # clamp_bits: per state b, the state is held in [-2**b, 2**b - 1]
    u = np.atleast_2d(np.asarray(u, dtype=np.int64))
    batch, n = u.shape
    order = len(digits)
    state = np.zeros((order, batch), dtype=np.int64)
    count = np.zeros(batch, dtype=np.int64)
    overload = np.zeros(batch, dtype=bool)
    overload_code = np.full(batch, -1, dtype=np.int64)
    codes = np.zeros((batch, n), dtype=np.int64)
    levels = np.zeros((batch, n), dtype=np.int64)
    saturated = np.zeros(batch, dtype=np.int64)
    clamped = np.zeros(batch, dtype=np.int64)
    peak = np.zeros(order, dtype=np.int64)
    high = np.array([(1 << b) - 1 for b in clamp_bits], dtype=np.int64)[:, None]
    low = np.array([-(1 << b) for b in clamp_bits], dtype=np.int64)[:, None]
    rounding = 1 << (FRACTION_BITS - 1)

    for k in range(n):
        uk = u[:, k]

        # weighted sum
        total = uk + rounding
        for i in range(order):
            for sign, shift in digits[i]:
                total = total + sign * (state[i] >> shift)
        total = wrap(total)

        # quantizer
        level = total >> FRACTION_BITS
        sat = (level > LEVEL_MAX) | (level < LEVEL_MIN)
        level = np.clip(level, LEVEL_MIN, LEVEL_MAX)
        levels[:, k] = level
        codes[:, k] = np.where(overload, MUTE_CODE, level - LEVEL_MIN)

        # integrator updates from the old states
        update = np.empty_like(state)
        update[0] = state[0] + uk - (level << FRACTION_BITS)
        for i in range(1, order):
            update[i] = state[i] + (state[i - 1] >> shifts[i])
        hit = (update > high) | (update < low)
        update = np.minimum(np.maximum(update, low), high)
        peak = np.maximum(peak, np.abs(update).max(axis=1))

        # overload detector
        event = sat | hit.any(axis=0)
        saturated += sat
        clamped += hit.any(axis=0)
        count = np.where(event, count + 1, 0)
        trip = count >= overload_count
        overload_code = np.where(trip & ~overload, k, overload_code)
        overload = overload | trip
        count = np.where(trip, 0, count)
        update[:, trip] = 0
        state = update

    return ShaperResult(codes, levels, overload, overload_code, saturated, clamped, peak)


def run_params(u, params, overload_count=OVERLOAD_COUNT):
    return run(u, params.digits, params.shifts, params.clamp_bits, overload_count)
