#!/usr/bin/env python3
# ============================================================================
# loop_study.py : closed-loop lock study of the timing loop
# ============================================================================
"""Scalar closed-loop simulation of the timing loop and the ADC clock.

The plant is a synthesizer that follows freq_word 8 cycles late on top of a
fixed rate offset, and a Godard detector S = round(K sin(pi tau)) limited
to 20 bits, with tau the ideal instant less the interpolation instant.
"""

import argparse
import math
import os
import sys
from collections import deque
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rx_timing_model as model  # noqa: E402

# Detector amplitude. At K = 2^15 the reset KP and KI give the inner loop a
# damping factor near 0.9, and its natural frequency lies about seven times
# above the outer loop's. Both tables also run K = 2^15 / pi, at which the
# slope itself is 2^15 per sample.
K = 2**15
UNIT_SLOPE_K = round(2**15 / math.pi)
SYNTH_DELAY = 8
# Samples leave 9 cycles after they arrive. The equalizer and its FFT are
# assumed to return their bins 40 cycles after that.
EQUALIZER_DELAY = 40
PHASE_TO_BINS = model.OUTPUT_LATENCY + EQUALIZER_DELAY
LOCK_WINDOW = 0.05
PPM = 1e-6


RESET_GAINS = model.GAINS_RESET
LOCK_OFFSETS = (20, -20)


class IntegralOnly(model.LoopCore):
    """Frequency word without the accumulator term."""

    def frequency_word(self, acc, fint, kfp, kfi):
        return model.saturate(-model.asr(fint, kfi), 16)


class HeldFrequency(model.LoopCore):
    """Frequency word held at 0, for the inner loop alone."""

    def frequency_word(self, acc, fint, kfp, kfi):
        return 0


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(gain_word, offset_ppm, cycles, loop_class=model.LoopCore,
             start=0.95, preset=0.0, amplitude=K, phase_to_bins=PHASE_TO_BINS,
             freq_limit=None, port_word=False):
    """gain_word or start None leaves GAINS or the accumulator at reset.

    With port_word the synthesizer follows freq_word, the limited word of
    the port one edge after freq, as it must for FREQ_LIMIT to act.
    """
    loop = loop_class()
    if gain_word is not None:
        loop.edge(0, 0, (model.OP_WRITE, 0, model.ADDR_GAINS, gain_word))
    if start is not None:
        loop.edge(0, 0, (model.OP_WRITE, 0, model.ADDR_PHASE, round(start * 2**23)))
    if freq_limit is not None:
        loop.edge(0, 0, (model.OP_WRITE, 0, model.ADDR_FREQ_LIMIT, freq_limit))

    # preset the frequency integrator to a fraction of the offset
    freq_start = -round(preset * offset_ppm * PPM * 2**26)
    if preset:
        loop.fint = -freq_start << (gain_word >> 24 & 0x1F)
        loop.freq = freq_start

    bins = deque([0] * phase_to_bins)
    synthesizer = deque([freq_start] * SYNTH_DELAY)
    ideal = 0.0
    ideal_before = 0.0
    trace = {"tau": [], "acc": [], "integ": [], "freq": [], "wraps": []}
    for cycle in range(cycles):
        loop.edge(bins.popleft(), model.ALL_TILES)

        # cycle-1 is interpolated with the phase of this edge
        tau = (ideal_before - loop.acc / 2**23 + 1) % 2 - 1
        error = round(amplitude * math.sin(math.pi * tau))
        bins.append(max(-(1 << 19), min((1 << 19) - 1, error)))

        synthesizer.append(loop.freq_word if port_word else loop.freq)
        rate = synthesizer.popleft() * 2**-26 + offset_ppm * PPM
        ideal_before = ideal
        ideal += model.LANES * rate

        trace["tau"].append(tau)
        trace["acc"].append(loop.acc / 2**23)
        trace["integ"].append(loop.integ / 2**8)
        trace["freq"].append(loop.freq_word if port_word else loop.freq)
        trace["wraps"].append(loop.positive_wraps + loop.negative_wraps)
    return trace


def lock_time(trace):
    """First cycle from which tau stays in the window with no wrap."""
    last_wraps = trace["wraps"][-1]
    for cycle in range(len(trace["tau"]) - 1, -1, -1):
        if abs(trace["tau"][cycle]) >= LOCK_WINDOW or \
                trace["wraps"][cycle] != last_wraps:
            break
    locked = cycle + 1
    return locked if locked < 0.75 * len(trace["tau"]) else None


def settling_time(values, target, tolerance):
    for cycle in range(len(values) - 1, -1, -1):
        if abs(values[cycle] - target) > tolerance:
            break
    settled = cycle + 1
    return settled if settled < 0.75 * len(values) else None


def tail(values, fraction=0.25):
    return values[int(len(values) * (1 - fraction)):]


def mean(values):
    return sum(values) / len(values)


def rms(values):
    return math.sqrt(sum(v * v for v in values) / len(values))


# ----------------------------------------------------------------------------
# Studies
# ----------------------------------------------------------------------------

def fields(gain_word):
    return (gain_word & 0xF, gain_word >> 8 & 0x1F, gain_word >> 16 & 0x1F,
            gain_word >> 24 & 0x1F)


def inner_loop_check(gain_word):
    kp, ki, _, _ = fields(gain_word)
    start = 0.1
    print(f"Inner loop alone at KP {kp} and KI {ki}, frequency word held "
          f"at 0, step of {start} sample")
    print(f"  {'K':>7s}{'omega_n':>10s}{'damping':>9s}{'overshoot':>11s}"
          f"{'within 10 %':>13s}")
    for amplitude in (UNIT_SLOPE_K, K):
        slope = math.pi * amplitude
        integral = slope / 2**(31 + ki)
        damping = slope / 2**(23 + kp) / (2 * math.sqrt(integral))
        trace = simulate(gain_word, 0, 300000, HeldFrequency, start=start,
                         amplitude=amplitude)
        overshoot = max(0.0, -min(trace["acc"])) / start
        settle = next(c for c in range(len(trace["acc"]) - 1, -1, -1)
                      if abs(trace["acc"][c]) > 0.1 * start) + 1
        settled = f"{settle}" if settle < len(trace["acc"]) else "never"
        print(f"  {amplitude:7d}{math.sqrt(integral):10.2e}{damping:9.2f}"
              f"{100 * overshoot:10.1f}%{settled:>13s}")
    print("  omega_n in rad per cycle and damping from the linear model; "
          "overshoot and settling from the simulation")
    print()


def lock_table(gain_word):
    """Prints the lock runs and returns the offsets that failed to lock."""
    failed = []
    print("Lock from acc = +0.95 sample, freq_word 0, 300,000 cycles")
    print(f"  {'K':>7s}{'GAINS':>11s}{'offset':>8s}{'lock':>7s}"
          f"{'freq in 2 %':>12s}"
          f"{'wraps':>7s}{'after':>6s}{'tau rms':>9s}{'acc':>9s}"
          f"{'integ':>8s}{'freq':>9s}{'target':>8s}")
    for amplitude in (K, UNIT_SLOPE_K):
        for offset in LOCK_OFFSETS:
            trace = simulate(gain_word, offset, 300000, amplitude=amplitude)
            locked = lock_time(trace)
            end = tail(trace["tau"])
            after = (trace["wraps"][-1] - trace["wraps"][locked]
                     if locked else "-")
            target = -offset * PPM * 2**26
            settled = settling_time(trace["freq"], target, 0.02 * abs(target))
            if not locked or not settled:
                failed.append(f"K {amplitude}, {offset:+d} ppm")
            print(f"  {amplitude:7d}{gain_word:#11x}{offset:+5d}ppm"
                  f"{locked if locked else 'none':>7}"
                  f"{settled if settled else 'none':>12}"
                  f"{trace['wraps'][-1]:7d}{after:>6}"
                  f"{rms(end):9.4f}{mean(tail(trace['acc'])):+9.4f}"
                  f"{mean(tail(trace['integ'])):+8.1f}"
                  f"{mean(tail(trace['freq'])):+9.1f}"
                  f"{target:+8.1f}")
    print("  lock: first cycle of |tau| < 0.05 sample with no later wrap; "
          "tau rms, acc (sample), integ (acc LSB per cycle) and freq are")
    print("  means over the last quarter; target is the word that cancels "
          "the offset")
    print()
    return failed


def integral_only(gain_word):
    period = round(2 * math.pi / 2**(1 - fields(gain_word)[3] / 2))
    print(f"Frequency word from the integral term alone (KFP path removed), "
          f"GAINS {gain_word:#x}, +20 ppm")
    print(f"  peak |acc| in sample, and wraps so far, over each "
          f"{period}-cycle period of the outer loop")
    runs = (("integral alone, acc +0.95, freq_word 0", IntegralOnly, {}),
            ("integral alone, acc 0, integrator at 90 %", IntegralOnly,
             {"start": 0.0, "preset": 0.9}),
            ("both terms, acc 0, integrator at 90 %", model.LoopCore,
             {"start": 0.0, "preset": 0.9}))
    for label, loop_class, options in runs:
        trace = simulate(gain_word, 20, 12 * period, loop_class, **options)
        peaks = []
        for first in range(0, len(trace["acc"]), period):
            window = trace["acc"][first:first + period]
            wraps = trace["wraps"][first + len(window) - 1]
            peaks.append(f"{max(abs(v) for v in window):.2f}/{wraps}")
        last = trace["freq"][-period:]
        print(f"  {label:42s} " + " ".join(peaks))
        print(f"  {'':42s} freq_word over the last period "
              f"{min(last)} to {max(last)}")
    print()


# Pull-in from reset, at the corners of detector slope and of the delay from
# the interpolator output back to the bins
PULL_IN_SLOPES = (0.7e5, 1.4e5)
PULL_IN_EQUALIZER = (17, 60)
PULL_IN_STEP = 5
PULL_IN_TOP = 120
PULL_IN_CYCLES = 1_000_000
PULL_IN_WORD = 0.03


def pull_in_run(job):
    amplitude, equalizer, offset = job
    cycles = PULL_IN_CYCLES
    trace = simulate(None, offset, cycles, start=None, amplitude=amplitude,
                     phase_to_bins=model.OUTPUT_LATENCY + equalizer,
                     port_word=True)
    target = -offset * PPM * 2**26
    wraps = trace["wraps"]
    quiet = wraps[int(0.75 * cycles)] == wraps[-1]
    return quiet and abs(mean(tail(trace["freq"])) - target) <= PULL_IN_WORD * abs(target)


def pull_in_table(jobs):
    """Largest offset, in steps, up to which every step locks at both signs."""
    print(f"Pull-in from reset at the reset GAINS and FREQ_LIMIT, "
          f"{PULL_IN_CYCLES:,} cycles a run, offsets in {PULL_IN_STEP} ppm steps")
    print(f"  {'slope':>8s}{'K':>7s}{'equalizer':>11s}{'locks to':>10s}{'fails at':>10s}")
    corners = [(round(slope / math.pi), equalizer) for slope in PULL_IN_SLOPES
               for equalizer in PULL_IN_EQUALIZER]
    offsets = range(PULL_IN_STEP, PULL_IN_TOP + 1, PULL_IN_STEP)
    runs = [(amplitude, equalizer, sign * offset) for amplitude, equalizer in corners
            for offset in offsets for sign in (1, -1)]
    with Pool(jobs) as pool:
        locked = dict(zip(runs, pool.map(pull_in_run, runs, chunksize=1)))
    limits = []
    for amplitude, equalizer in corners:
        limit = 0
        for offset in offsets:
            if not (locked[(amplitude, equalizer, offset)] and locked[(amplitude, equalizer, -offset)]):
                break
            limit = offset
        limits.append(limit)
        failing = f"{limit + PULL_IN_STEP}" if limit < PULL_IN_TOP else "none"
        print(f"  {math.pi * amplitude:8.2e}{amplitude:7d}{equalizer:11d}{limit:10d}{failing:>10s}")
    print(f"  equalizer: cycles from the interpolator output to the bins; "
          f"pull-in {min(limits)} ppm over these corners")
    print("  lock: no wrap in the last quarter and freq_word's mean there "
          f"within {100 * PULL_IN_WORD:.0f}% of the word that cancels the offset")
    print()


def limit_settling():
    offset = 20
    target = -offset * PPM * 2**26
    cycles = 1_500_000
    print(f"Settling from reset at {offset:+d} ppm with FREQ_LIMIT just above "
          f"the cancelling word {target:.2f}, K {K}")
    print(f"  {'FREQ_LIMIT':>10s}{'above':>7s}{'within 0.1':>12s}{'peak |acc|':>12s}{'wraps':>7s}")
    for limit in (None, 1345, 1343):
        trace = simulate(None, offset, cycles, start=None, freq_limit=limit,
                         port_word=True)
        settled = settling_time(trace["acc"], 0.0, 0.1)
        peak = max(abs(value) for value in trace["acc"])
        label = "none" if limit is None else f"{limit}"
        above = "-" if limit is None else f"{limit - abs(target):.2f}"
        print(f"  {label:>10s}{above:>7s}{settled if settled else 'none':>12}"
              f"{peak:12.3f}{trace['wraps'][-1]:7d}")
    print("  within 0.1: first cycle from which the accumulator stays within "
          "0.1 sample of zero; peak |acc| in sample over the run")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gains", type=lambda text: int(text, 0),
                        default=RESET_GAINS,
                        help="GAINS word to study (default the reset value)")
    parser.add_argument("--pull-in", action="store_true",
                        help="pull-in range from reset at the slope and delay corners")
    parser.add_argument("--limit-settling", action="store_true",
                        help="settling with FREQ_LIMIT just above the cancelling word")
    parser.add_argument("--jobs", type=int, default=4,
                        help="processes for the pull-in runs")
    arguments = parser.parse_args()

    if arguments.pull_in or arguments.limit_settling:
        if arguments.pull_in:
            pull_in_table(arguments.jobs)
        if arguments.limit_settling:
            limit_settling()
        return 0

    print(f"Detector K {K}, synthesizer delay {SYNTH_DELAY} cycles, samples "
          f"to bins {PHASE_TO_BINS} cycles ({EQUALIZER_DELAY} assumed for "
          f"the equalizer), bins to accumulator 7 cycles")
    print()
    inner_loop_check(arguments.gains)
    failed = lock_table(arguments.gains)
    integral_only(arguments.gains)
    for line in failed:
        print(f"NO LOCK  {line}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
