#!/usr/bin/env python3
# ============================================================================
# ntf_design.py
# Noise transfer function and stable input range
# ============================================================================

import sys

import numpy as np

import ldg_shaper

ORDERS = (5, 6, 7, 8)
CODE_RATE = 24.576e6
OUT_OF_BAND_GAIN = 1.5
WEIGHT_DIGITS = 4
WEIGHT_MAX_SHIFT = 30
CLAMP_MARGIN_BITS = 2

# Stability run
STABILITY_CODES = 40000
STABILITY_TONES_HZ = (1000.0, 10000.0, 40000.0, 90000.0)
STEP_RESOLUTION = 0.25
PROBE_STEPS = 24.0
RANGE_MARGIN_STEPS = 1.0


# ----------------------------------------------------------------------------
# Pole placement
# ----------------------------------------------------------------------------

def butterworth_denominator(order, cutoff):
    # Denominator of a highpass Butterworth NTF in powers of z^-1 (monic)
    k = np.arange(order)
    prototype = np.exp(1j * np.pi * (2 * k + order + 1) / (2 * order))
    warped = np.tan(np.pi * cutoff)
    analog = warped / prototype
    poles = (1 + analog) / (1 - analog)
    return np.real(np.poly(poles))


def peak_gain(denominator):
    order = len(denominator) - 1
    return 2.0 ** order / abs(np.polyval(denominator[::-1], -1.0))


def design_denominator(order, gain=OUT_OF_BAND_GAIN):
    low, high = 1e-4, 0.45
    for _ in range(80):
        middle = 0.5 * (low + high)
        if peak_gain(butterworth_denominator(order, middle)) > gain:
            high = middle
        else:
            low = middle
    return butterworth_denominator(order, low)


# ----------------------------------------------------------------------------
# Feedforward weights
# ----------------------------------------------------------------------------

def basis(order):
    # Row i holds z^-i (1 - z^-1)^(order - i) in powers of z^-1, i = 0..order
    rows = []
    for i in range(order + 1):
        poly = np.zeros(order + 1)
        binomial = np.poly1d([-1.0, 1.0]) ** (order - i)
        coefficients = binomial.coeffs[::-1]
        poly[i:i + len(coefficients)] = coefficients
        rows.append(poly)
    return np.array(rows)


def weights_from_denominator(denominator):
    order = len(denominator) - 1
    rows = basis(order)
    target = denominator - rows[0]
    return np.linalg.solve(rows[1:, 1:].T, target[1:])


def denominator_from_weights(weights):
    order = len(weights)
    rows = basis(order)
    return rows[0] + np.asarray(weights) @ rows[1:]


def csd_digits(value, digits=WEIGHT_DIGITS, max_shift=WEIGHT_MAX_SHIFT):
    # Greedy signed-digit approximation of value as sum(sign * 2**-shift)
    result = []
    rest = value
    for _ in range(digits):
        if rest == 0:
            break
        shift = int(np.round(-np.log2(abs(rest))))
        shift = max(shift, 0)
        if shift > max_shift:
            break
        sign = 1 if rest > 0 else -1
        result.append((sign, shift))
        rest -= sign * 2.0 ** -shift
    return result


def digit_value(digits):
    return sum(sign * 2.0 ** -shift for sign, shift in digits)


# ----------------------------------------------------------------------------
# Stable input range
# ----------------------------------------------------------------------------

def tone_inputs(amplitudes, codes=STABILITY_CODES):
    # Full-scale sines and a slow ramp to each DC end, in fixed point
    n = np.arange(codes)
    rows = []
    for amplitude in amplitudes:
        for tone in STABILITY_TONES_HZ:
            rows.append(amplitude * np.sin(2 * np.pi * tone / CODE_RATE * n + 0.3))
        ramp = np.minimum(n / (codes / 4), 1.0)
        rows.append(amplitude * ramp)
        rows.append(-amplitude * ramp)
    scale = 1 << ldg_shaper.FRACTION_BITS
    return np.floor(np.array(rows) * scale).astype(np.int64)


def sweep(design, amplitudes, clamp_bits):
    per = len(STABILITY_TONES_HZ) + 2
    result = ldg_shaper.run(tone_inputs(amplitudes), design.digits, design.shifts, clamp_bits,
                            overload_count=1 << 30)
    stable = (result.saturated == 0) & (result.clamped == 0)
    return stable.reshape(len(amplitudes), per), result


class Design:
    def __init__(self, order):
        self.order = order
        self.ideal_weights = weights_from_denominator(design_denominator(order))

        # integrator scaling from the state peaks of an unscaled loop
        self.shifts = [0] * order
        self.digits = [csd_digits(w, 16, 60) for w in self.ideal_weights]
        _, probe = sweep(self, [PROBE_STEPS], [60] * order)
        total = 0
        for i in range(1, order):
            wanted = int(np.round(np.log2(probe.peak[i] / max(probe.peak[0], 1))))
            ceiling = int(np.floor(np.log2(1.0 / self.ideal_weights[i])))
            wanted = max(total, min(wanted, ceiling))
            self.shifts[i] = wanted - total
            total = wanted
        self.scale_bits = np.cumsum(self.shifts)

        # signed-digit weights of the scaled states
        scaled = self.ideal_weights * 2.0 ** self.scale_bits
        self.digits = [csd_digits(w) for w in scaled]
        self.weights = np.array([digit_value(d) for d in self.digits]) / 2.0 ** self.scale_bits
        self.denominator = denominator_from_weights(self.weights)
        self.poles = np.roots(self.denominator)
        self.gain = peak_gain(self.denominator)

        # largest amplitude with no quantizer saturation, then one step of margin
        wide = [ldg_shaper.STATE_BITS - 3] * order
        amplitudes = np.arange(26.0, 32.0, STEP_RESOLUTION)
        stable, _ = sweep(self, amplitudes, wide)
        good = stable.all(axis=1)
        limit = 0
        while limit < len(amplitudes) and good[limit]:
            limit += 1
        self.limit_steps = float(amplitudes[limit - 1])
        self.range_steps = self.limit_steps - RANGE_MARGIN_STEPS

        # clamps four times above the peaks seen at the range
        _, result = sweep(self, [self.range_steps], wide)
        self.peaks = result.peak
        self.clamp_bits = [int(np.ceil(np.log2(int(p) + 1))) + CLAMP_MARGIN_BITS for p in result.peak]

    def in_band_gain_db(self, band_hz=96000.0):
        frequency = np.linspace(1.0, band_hz, 2000) / CODE_RATE
        z = np.exp(-2j * np.pi * frequency)
        numerator = (1 - z) ** self.order
        response = numerator / np.polyval(self.denominator[::-1], z)
        return 20 * np.log10(np.sqrt(np.mean(np.abs(response) ** 2)))


def main():
    orders = [int(a) for a in sys.argv[1:]] or ORDERS
    for order in orders:
        design = Design(order)
        print(f"order {order}: weights {np.array2string(design.weights, precision=8)}")
        print(f"  digits {design.digits}")
        print(f"  shifts {design.shifts} peaks {[int(p).bit_length() for p in design.peaks]}")
        print(f"  peak gain {design.gain:.4f}, max pole radius {np.abs(design.poles).max():.4f}")
        print(f"  in-band NTF power gain {design.in_band_gain_db():.1f} dB")
        print(f"  stable to {design.limit_steps} steps, range {design.range_steps}, clamp bits {design.clamp_bits}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
