#!/usr/bin/env python3
# ============================================================================
# ldg_chain.py
# Sample path from tone samples to DAC codes
# ============================================================================

import argparse
import math
import sys

import numpy as np

import ldg_filters
import ldg_shaper

try:
    import ldg_tone
    TONE_VALID_CYC = ldg_tone.TONE_VALID_CYC
except ImportError:
    ldg_tone = None
    TONE_VALID_CYC = 160

CHANNELS = 4
CODES_PER_PERIOD = 128
SAMPLE_CYCLES = 640

# Lane hand-off slot after tone_valid, comb latency, shaper input latency
SLOT_OFFSET = 12
COMB_CYCLES = 8
SHAPER_DELAY = 2


def entry_step(tone_cycle=TONE_VALID_CYC):
    # integrator step at which HB2 output y2[0] enters the CIC
    return math.ceil((tone_cycle + SLOT_OFFSET + SAMPLE_CYCLES // 4 + COMB_CYCLES) / 5)


def hb_stream(samples):
    return ldg_filters.hb2(ldg_filters.hb1(samples))


def cic_stream(hb_samples, steps, tone_cycle=TONE_VALID_CYC):
    # CIC output c[s] (26 bits) after every integrator step s = 0 .. steps-1
    full = ldg_filters.cic(hb_samples, entry_step(tone_cycle), steps)
    return ldg_filters.cic_output(full)


def codes(samples, order, count, overload_test=False, tone_cycle=TONE_VALID_CYC, detail=False):
    # DAC codes j = 0 .. count-1 of a run for one channel's tone samples x[n]
    params = ldg_shaper.load(order)
    hb = hb_stream(samples)
    cic = cic_stream(hb, count, tone_cycle)
    u = np.zeros(count, dtype=np.int64)
    u[SHAPER_DELAY:] = ldg_shaper.scale_input(cic[:count - SHAPER_DELAY], params, overload_test)
    result = ldg_shaper.run_params(u, params)
    if detail:
        return result.codes[0], hb, cic, result
    return result.codes[0]


def chain(channel_samples, order, count, tone_cycle=TONE_VALID_CYC):
    # channel_samples: [CHANNELS][periods] tone samples; returns codes [CHANNELS][count]
    return np.array([codes(x, order, count, tone_cycle=tone_cycle) for x in channel_samples])


def main():
    parser = argparse.ArgumentParser(description="sample path model")
    parser.add_argument("--order", type=int, default=7)
    parser.add_argument("--periods", type=int, default=8)
    parser.add_argument("--level", type=float, default=1.0)
    parser.add_argument("--tone-hz", type=float, default=1000.0)
    args = parser.parse_args()

    n = np.arange(args.periods)
    full = ldg_filters.SAMPLE_MAX
    x = np.round(args.level * full * np.sin(2 * np.pi * args.tone_hz / 192000.0 * n)).astype(np.int64)
    out = codes(x, args.order, args.periods * CODES_PER_PERIOD)
    print(f"entry step {entry_step()}, first code of x[0]: {entry_step() + SHAPER_DELAY}")
    for j in range(0, len(out), 32):
        print(" ".join(f"{c:2d}" for c in out[j:j + 32]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
