#!/usr/bin/env python3
# ==============================================================================
# ldg_adapt.py
# Bit-exact TDM receiver, correlator and LMS model
# ==============================================================================
# Correlator(table).slot(chan, x, period, cyc, param, state, window_log2, acc) -> (chan, bank) or None

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_sine
import ldg_tone

# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------
CHANNELS        = 4
TONES_PER_CHAN  = 9
PERIOD_CYCLES   = 640
MASK32          = (1 << 32) - 1
MASK48          = (1 << 48) - 1
ACC_MAX         = (1 << 47) - 1
ACC_MIN         = -(1 << 47)
FRACTION_MUL    = 13107
FRACTION_SHIFT  = 15
REF_SHIFT       = 8
TIME_FRAC       = 16
TIME_MASK       = (1 << 32) - 1
NOMINAL_FRAME   = PERIOD_CYCLES << 24
SLOT_SPACING    = 160 << TIME_FRAC
FRAME_FRAC      = 24
TRACK_GAIN      = 8
TRACK_FREQ_GAIN = 10
TRACK_LIMIT     = 64 << TIME_FRAC
FUND_SUM_SHIFT  = 20
HARM_SUM_SHIFT  = 2
BANK_BASE       = 72
INTEGRATOR_BASE = 144
LATENCY_BOUND   = 640
ADC_LATENCY     = 32

IDLE, ARMED, ACTIVE = 0, 1, 2


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate48(value):
    return max(ACC_MIN, min(ACC_MAX, value))


def wrap48(value):
    return signed(value, 48)


def bank_word(bank, chan, k, quadrature):
    return BANK_BASE * bank + 18 * chan + 2 * k + quadrature


def integrator_word(chan, k, quadrature):
    return INTEGRATOR_BASE + 16 * chan + 2 * (k - 1) + quadrature


def elapsed_fraction(cyc, offset):
    """Elapsed part of the sample period at hand-off: signed, 16 fraction bits.

    offset is the frame tracker's correction in 1/256 cycle."""
    time256 = signed((cyc << 8) + offset, 20)
    return (time256 * FRACTION_MUL) >> FRACTION_SHIFT


def reference_phase(start_phase, increment, fraction):
    """Upper 32 bits of the tone phase at the hand-off (without loop offset)."""
    advance = ((increment >> 24) * fraction) >> REF_SHIFT
    return ((start_phase >> 16) + advance) & MASK32


class FrameTracker:
    """Second-order tracker of the slot-0 hand-off time.

    The estimate has 16 fraction bits of a cycle and the frame period 24.
    Removes the whole-cycle quantization and synchronizer jitter of the hand-off
    from the reference phase when the ADC clock is not locked to clk."""

    def __init__(self):
        self.locked = False
        self.estimate = 0
        self.frame = NOMINAL_FRAME

    def update(self, now):
        """Slot 0 handed off at cycle counter value `now` (16 bits)."""
        observed = (now << TIME_FRAC) & TIME_MASK
        predicted = (self.estimate + (self.frame >> (FRAME_FRAC - TIME_FRAC))) & TIME_MASK
        error = signed(observed - predicted, 32)
        if not self.locked or abs(error) > TRACK_LIMIT:
            self.locked = True
            self.estimate = observed
            self.frame = NOMINAL_FRAME
            return
        self.estimate = (predicted + (error >> TRACK_GAIN)) & TIME_MASK
        self.frame = self.frame + (error >> TRACK_FREQ_GAIN)

    def offset(self, chan, now):
        """Correction of a slot of `chan` handed off at `now`, in 1/256 cycle."""
        expected = (self.estimate + chan * SLOT_SPACING) & TIME_MASK
        return signed(expected - ((now << TIME_FRAC) & TIME_MASK), 32) >> 8


_FIELDS = {}


def lookup(table, phase32, cosine=False):
    """Scalar form of ldg_tone.lookup on the upper 26 bits of a 32-bit phase."""
    key = id(table)
    if key not in _FIELDS:
        _FIELDS[key] = [(int(w) >> 36, (int(w) >> 14) & 0x3FFFFF, int(w) & 0x3FFF) for w in table]
    fields = _FIELDS[key]
    phase26 = (phase32 >> 6) & ((1 << 26) - 1)
    quadrant = ((phase26 >> 24) + int(cosine)) & 3
    offset = phase26 & 0xFFFFFF
    if quadrant & 1:
        offset ^= 0xFFFFFF
    frac = offset & 0xFFFF
    value, slope, curv = fields[offset >> 16]
    y = value + ((slope * frac) >> 16) - ((curv * ((frac * frac) >> 16)) >> 16)
    magnitude = ((y + 16) >> 5) & ((1 << 23) - 1)
    return -magnitude if quadrant & 2 else magnitude


# ------------------------------------------------------------------------------
# TDM receiver
# ------------------------------------------------------------------------------
def tdm_bits(frames):
    """Serial stream of frames [(s0, s1, s2, s3), ...]: lists of fs and sd bits."""
    fs = []
    sd = []
    for frame in frames:
        for slot in range(4):
            word = (int(frame[slot]) & 0xFFFFFF) << 8
            for bit in range(32):
                fs.append(1 if slot == 0 and bit == 0 else 0)
                sd.append((word >> (31 - bit)) & 1)
    return fs, sd


class TdmReceiver:
    """Bit-serial side: slot s is complete at frame bit 32 s + 23."""

    def __init__(self):
        self.locked = False
        self.count = 0
        self.shift = 0

    def bit(self, fs, sd):
        position = 0 if fs else self.count
        if fs:
            self.locked = True
        self.shift = ((self.shift << 1) | sd) & 0xFFFFFF
        self.count = (position + 1) & 127
        if self.locked and (position & 31) == 23:
            return position >> 5, signed(self.shift, 24)
        return None


class SlotFilter:
    """Clock side: discards slots while not running and until slot 0 arrives."""

    def __init__(self):
        self.frame_ok = False
        self.expected = 0

    def slot(self, run, chan):
        accept = run and (chan == 0 or (self.frame_ok and chan == self.expected))
        self.frame_ok = accept
        self.expected = (chan + 1) & 3
        return accept


# ------------------------------------------------------------------------------
# Correlator
# ------------------------------------------------------------------------------
class Correlator:

    def __init__(self, table):
        self.table = np.asarray(table, dtype=np.uint64)
        self.clear()

    def clear(self):
        self.mode = [IDLE] * CHANNELS
        self.previous = [0] * CHANNELS
        self.count = [0] * CHANNELS
        self.bank = [0] * CHANNELS
        self.first = [1] * CHANNELS
        self.tracker = FrameTracker()

    def slot(self, chan, sample, now, period, cyc, param, state, window_log2, acc):
        """One slot handed off at cycle `cyc` of sample period `period`.

        `now` is the 16-bit count of run cycles at the hand-off.  `state` holds
        the phases at the start of period 0, so the period-start phase is
        state + period * increment.  Returns (chan, bank) when this slot ends
        the window of its channel.
        """
        if chan == 0:
            self.tracker.update(now)
        fraction = elapsed_fraction(cyc, self.tracker.offset(chan, now))
        references = []
        for k in range(TONES_PER_CHAN):
            tone = TONES_PER_CHAN * chan + k
            increment = int(param[tone]) & MASK48
            start = ldg_tone.period_start_phase(state[tone], param[tone], period)
            references.append(reference_phase(start, increment, fraction))
        fundamental = references[0]

        # window rule
        theta = fundamental >> 16
        wrap = theta < self.previous[chan]
        self.previous[chan] = theta
        if self.mode[chan] == IDLE:
            self.mode[chan] = ARMED
            return None
        if self.mode[chan] == ARMED:
            if wrap:
                self.mode[chan] = ACTIVE
                self.count[chan] = 0
                self.first[chan] = 1
            return None
        count = self.count[chan] + int(wrap)
        last = wrap and count >= (1 << window_log2)
        angle = (((count & 0xFF) << 32 | fundamental) >> window_log2) & MASK32

        # Hann weight
        cosine = lookup(self.table, angle, cosine=True)
        weight = ((1 << 23) - cosine) >> 8
        weighted = (sample * weight) >> 16

        # sums
        bank = self.bank[chan]
        for k in range(TONES_PER_CHAN):
            tone = TONES_PER_CHAN * chan + k
            offset = (int(state[36 + k]) >> (16 * chan)) & 0xFFFF
            reference = (references[k] + (offset << 16)) & MASK32
            shift = FUND_SUM_SHIFT if k == 0 else HARM_SUM_SHIFT
            for quadrature in (0, 1):
                value = lookup(self.table, reference, cosine=bool(quadrature))
                term = (weighted * value) >> shift
                word = bank_word(bank, chan, k, quadrature)
                acc[word] = wrap48(term) if self.first[chan] else wrap48(acc[word] + term)

        self.first[chan] = int(last)
        if last:
            self.count[chan] = 0
            self.bank[chan] ^= 1
            return chan, bank
        self.count[chan] = count
        return None


# ------------------------------------------------------------------------------
# LMS
# ------------------------------------------------------------------------------
def lms_update(acc, chan, bank, lms_shift, param, state):
    """Integrators -= sums >>> lms_shift; injection terms = integrator[47:32]."""
    for k in range(1, TONES_PER_CHAN):
        tone = TONES_PER_CHAN * chan + k
        terms = []
        for quadrature in (0, 1):
            total = acc[bank_word(bank, chan, k, quadrature)]
            word = integrator_word(chan, k, quadrature)
            acc[word] = saturate48(acc[word] - (total >> lms_shift))
            terms.append((acc[word] >> 32) & 0xFFFF)
        param[tone] = (terms[0] << 48) | (int(param[tone]) & MASK48)
        state[tone] = (terms[1] << 48) | (int(state[tone]) & MASK48)


def load_term(acc, chan, k, quadrature, term):
    """Host write of an injection term also loads its integrator."""
    acc[integrator_word(chan, k, quadrature)] = signed(term, 16) << 32


# ------------------------------------------------------------------------------
# Closed loop: tone engine, path, ADC, correlator, LMS
# ------------------------------------------------------------------------------
class Path:
    """Interpolation-filter delay, DAC nonlinearity and an ADC on its own clock."""

    def __init__(self, delay_samples, ppm, distortion, gain=1.0, taps=48):
        self.delay = delay_samples
        self.ratio = 1.0 + ppm * 1e-6
        self.distortion = distortion
        self.gain = gain
        self.taps = taps

    def adc(self, stream, first_time, count):
        """ADC samples at times first_time + m * ratio (in sample periods)."""
        times = first_time + np.arange(count) * self.ratio - self.delay
        base = np.floor(times).astype(np.int64)
        frac = times - base
        half = self.taps // 2
        total = np.zeros(count)
        for j in range(-half + 1, half + 1):
            index = np.clip(base + j, 0, len(stream) - 1)
            x = frac - j
            window = 0.5 + 0.5 * np.cos(np.pi * x / half)
            total += stream[index] * np.sinc(x) * window
        y = total / float(1 << 23)
        for order, level in self.distortion.items():
            y = y + level * y ** order
        return np.clip(np.round(self.gain * y * (1 << 23)), -(1 << 23), (1 << 23) - 1).astype(np.int64)


class Loop:
    """Sample-period-stepped model of the whole adaptation loop of one channel.

    Injection terms written by the LMS reach the tone engine at the next chunk
    of CHUNK sample periods, which adds up to CHUNK periods to the loop delay."""

    CHUNK = 64

    def __init__(self, table, fundamental_hz, path, window_log2, lms_shift, chan=0, amplitude=0x6000):
        self.table = table
        self.path = path
        self.window_log2 = window_log2
        self.lms_shift = lms_shift
        self.chan = chan
        self.param = [0] * 64
        self.state = [0] * 64
        self.acc = [0] * 256
        base = TONES_PER_CHAN * chan
        self.param[base] = ldg_tone.pack_word(amplitude, ldg_tone.increment_for(fundamental_hz))
        for k in range(1, TONES_PER_CHAN):
            self.param[base + k] = ldg_tone.pack_word(0, ldg_tone.increment_for(fundamental_hz * (k + 1)))
        self.correlator = Correlator(table)
        self.stream = np.zeros(0)
        self.period = 0
        self.adc_index = 0
        self.start_state = list(self.state)
        self.windows = []

    def set_offsets(self, offsets):
        for k, offset in enumerate(offsets):
            word = 36 + k
            shift = 16 * self.chan
            self.state[word] = (self.state[word] & ~(0xFFFF << shift)) | ((offset & 0xFFFF) << shift)

    def set_terms(self, terms):
        base = TONES_PER_CHAN * self.chan
        for k in range(1, TONES_PER_CHAN):
            in_phase, quadrature = terms[k]
            self.param[base + k] = ldg_tone.pack_word(in_phase, self.param[base + k])
            self.state[base + k] = ldg_tone.pack_word(quadrature, self.state[base + k])
            load_term(self.acc, self.chan, k, 0, in_phase)
            load_term(self.acc, self.chan, k, 1, quadrature)

    def run_periods(self, periods, adapt=True, stop_after_windows=None):
        """Runs sample periods; returns the I and Q sums of every window closed."""
        closed = []
        slot_cycle = 24 + 160 * self.chan
        ratio = self.path.ratio
        done = 0
        while done < periods:
            step = min(self.CHUNK, periods - done)
            phase_state = list(self.state)
            samples, after = ldg_tone.tone_run(self.param, self.state, self.table, step)
            self.stream = np.concatenate([self.stream, samples[:, self.chan].astype(np.float64)])
            for tone in range(36):
                self.state[tone] = (self.state[tone] & ~MASK48) | (int(after[tone]) & MASK48)

            # ADC samples handed off within these periods
            end_cycle = (self.period + step) * PERIOD_CYCLES
            first = self.adc_index
            while self.handoff(self.adc_index, ratio, slot_cycle) < end_cycle:
                self.adc_index += 1
            values = self.path.adc(self.stream, first * ratio, self.adc_index - first)
            for m, x in zip(range(first, self.adc_index), values):
                when = self.handoff(m, ratio, slot_cycle)
                period, cyc = divmod(when, PERIOD_CYCLES)
                event = self.correlator.slot(self.chan, int(x), when & 0xFFFF, period - self.period, cyc, self.param,
                                             phase_state, self.window_log2, self.acc)
                if event is None:
                    continue
                bank = event[1]
                closed.append([(self.acc[bank_word(bank, self.chan, k, 0)],
                                self.acc[bank_word(bank, self.chan, k, 1)]) for k in range(TONES_PER_CHAN)])
                if adapt:
                    lms_update(self.acc, self.chan, bank, self.lms_shift, self.param, self.state)
            self.period += step
            done += step
            if stop_after_windows is not None and len(closed) >= stop_after_windows:
                break
        self.windows.extend(closed)
        return closed

    @staticmethod
    def handoff(index, ratio, slot_cycle):
        return int((index * ratio + ADC_LATENCY) * PERIOD_CYCLES) + slot_cycle


def harmonic_levels(loop, count=8192):
    """Harmonic amplitudes at the ADC (dBFS), least-squares fit over a settled stretch."""
    first = len(loop.stream) - count - 2 * loop.path.delay - 64
    values = loop.path.adc(loop.stream, first, count).astype(np.float64) / float(1 << 23)
    times = first + np.arange(count) * loop.path.ratio
    fundamental = (loop.param[TONES_PER_CHAN * loop.chan] & MASK48) / float(1 << 48)
    columns = [np.ones(count)]
    for k in range(TONES_PER_CHAN):
        angle = 2 * np.pi * fundamental * (k + 1) * times
        columns += [np.sin(angle), np.cos(angle)]
    basis = np.stack(columns, axis=1)
    coef, *_ = np.linalg.lstsq(basis, values, rcond=None)
    levels = []
    for k in range(TONES_PER_CHAN):
        amplitude = np.hypot(coef[1 + 2 * k], coef[2 + 2 * k])
        levels.append(20 * np.log10(max(amplitude, 1e-12)))
    return levels


def calibrate(loop, test_level=0x2000):
    """Loop-phase offsets from two windows with +/- test injection on every harmonic."""
    loop.set_offsets([0] * TONES_PER_CHAN)
    measured = []
    for sign in (1, -1):
        loop.set_terms({k: (sign * test_level, 0) for k in range(1, TONES_PER_CHAN)})
        loop.run_periods(1 << 20, adapt=False, stop_after_windows=1)
        sums = loop.run_periods(1 << 20, adapt=False, stop_after_windows=1)[0]
        measured.append(sums)
    offsets = [0]
    for k in range(1, TONES_PER_CHAN):
        i = measured[0][k][0] - measured[1][k][0]
        q = measured[0][k][1] - measured[1][k][1]
        angle = np.arctan2(q, i) / (2 * np.pi)
        offsets.append(int(round(angle * 65536)) & 0xFFFF)
    loop.set_terms({k: (0, 0) for k in range(1, TONES_PER_CHAN)})
    loop.set_offsets(offsets)
    return offsets


def convergence_run(delay_samples=72.37, ppm=0.0, fundamental_hz=1000.0, windows=40, window_log2=3,
                    lms_shift=0, verbose=True):
    """R1 and R12: calibrate the loop phase, then adapt with the real path delay."""
    table = gen_sine.read_hex()
    distortion = {2: 3e-4, 3: -2e-4, 4: 5e-5, 5: 3e-5}
    path = Path(delay_samples, ppm, distortion)
    loop = Loop(table, fundamental_hz, path, window_log2, lms_shift)
    loop.run_periods(12288, adapt=False)
    before = harmonic_levels(loop)
    offsets = calibrate(loop)
    loop.run_periods(1 << 22, adapt=True, stop_after_windows=windows)
    after = harmonic_levels(loop)
    if verbose:
        print(f"convergence: {fundamental_hz:.0f} Hz, delay {delay_samples} samples, ADC {ppm:+.0f} ppm, "
              f"window 2^{window_log2} periods, lms_shift {lms_shift}, {windows} windows")
        print("  offsets    " + " ".join(f"{o:5d}" for o in offsets[1:]))
        print("  before dB  " + " ".join(f"{v:6.1f}" for v in before[1:]))
        print("  after dB   " + " ".join(f"{v:6.1f}" for v in after[1:]))
    return before, after, loop


def leakage_run(ppm=50.0, fundamental_hz=1000.0, window_log2=3, windows=4):
    """Review finding R18: a pure full-scale fundamental, non-coherent ADC clock.

    Returns the largest harmonic sum relative to the sum a full-scale harmonic
    would give, in dB."""
    table = gen_sine.read_hex()
    path = Path(0.0, ppm, {})
    loop = Loop(table, fundamental_hz, path, window_log2, 0, amplitude=0x7FFF)
    closed = loop.run_periods(1 << 22, adapt=False, stop_after_windows=windows)
    worst = 0.0
    for sums in closed:
        samples = 1 << window_log2
        full = (1 << 23) * (1 << 23) / 4.0 * samples * 192000.0 / fundamental_hz / (1 << HARM_SUM_SHIFT)
        for k in range(1, TONES_PER_CHAN):
            worst = max(worst, abs(complex(sums[k][0], sums[k][1])) / full)
    return 20 * np.log10(max(worst, 1e-30))


if __name__ == "__main__":
    print("leakage of a full-scale fundamental into the harmonic sums, dB of a full-scale harmonic")
    for frequency, window_log2 in ((1000.0, 3), (997.3, 2), (10000.0, 5), (1000.0, 0)):
        figures = [leakage_run(ppm=ppm, fundamental_hz=frequency, window_log2=window_log2, windows=6)
                   for ppm in (0.0, 50.0, -50.0)]
        print(f"  {frequency:7.1f} Hz, window 2^{window_log2}: " +
              ", ".join(f"{ppm:+.0f} ppm {value:7.1f}" for ppm, value in zip((0, 50, -50), figures)))
    convergence_run()
    convergence_run(ppm=50.0)
