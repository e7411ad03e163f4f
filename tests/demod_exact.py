#!/usr/bin/env python3
# =============================================================================
# demod_exact.py  Protection demodulator against the model, cycle by cycle
# =============================================================================

import argparse
import os
import shlex
import subprocess
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                "..", "model"))
import rubythroat_model as model  # noqa: E402

EQ_TAPS = 16
AMPLITUDE = 0.5
ROLLOFF = 0.5
RESET_GAINS = 0x8AA4C6
RESET_TARGET = 0x400

# Name: random seed, MOD_ORDER, noise sigma, delay in symbols, clk_pb offset
# in ppm, carrier frequency in cycles per symbol, the seed's carrier error,
# fades (first symbol, last symbol, sigma), and the run's settings. The
# overload case seeds six times the AGC gain, which drives the interpolants
# to full scale and saturates the timing detector until the AGC settles.
# The corner cases feed samples for NOISE_CYCLES cycles and then none. Two
# feed noise at full scale, at LMS_MU 0 and 1 with a raised AGC target, which
# drives the taps and the LMS step to the ends of their ranges. The third
# holds every interpolant at -2,048 through a seed of twice unity gain, with
# taps 0 and 1 at -1.0 on both axes and no tracking, so that the filter's
# first pair sum is +2^24.
CASES = {
    "workload": (101, 0, 40.0, -40.25, -15, 1e-4, 0.0, (), {}),
    "qam": (202, 2, 10.0, 60.25, 30, -2e-4, 0.0, (), {}),
    "ppm_plus": (203, 0, 37.5, 60.25, 50, -2e-4, 0.0, (), {}),
    "ppm_minus": (204, 0, 37.5, 60.25, -50, -2e-4, 0.0, (), {}),
    "fade": (505, 0, 30.0, -25.25, 0, 1e-4,
             0.0, ((3000, 4200, 100.0), (5500, 6000, 160.0)), {}),
    "qam256": (909, 3, 5.0, -20.25, -20, 1.5e-4, 1.5e-4, (), {}),
    "catch_up": (111, 1, 20.0, 5.6, -2500, 1e-4, 0.0, (), {}),
    "gains": (121, 2, 10.0, 33.75, 20, 5e-5, 0.0, (),
              {"loop_gains": 0x7993B5, "agc_target": 0x480}),
    "frozen": (131, 1, 20.0, 12.25, 0, 1e-4, 0.0, (), {"track": False}),
    "switch": (606, 1, 20.0, 30.25, 10, 1.5e-4, 0.0, (), {}),
    "overload": (141, 0, 30.0, 7.75, -30, 1e-4, 0.0, (),
                 {"seed_gain": 0xC000}),
    "corner_mu0": (151, 0, 0.0, 0.0, 0, 0.0, 0.0, (),
                   {"noise": True, "loop_gains": 0x80A4C6,
                    "agc_target": 0xC00}),
    "corner_mu1": (161, 0, 0.0, 0.0, 0, 0.0, 0.0, (),
                   {"noise": True, "loop_gains": 0x81A4C6,
                    "agc_target": 0x900}),
    "corner_pair": (171, 0, 0.0, 0.0, 0, 0.0, 0.0, (),
                    {"floor": True, "seed_gain": 0x4000, "track": False}),
}

SEED_OPTIONS = ("seed_gain", "noise", "floor")
FLOOR_TAP = 0x80008000
NOISE_CYCLES = 6000
NOISE_GAPS = 0.03

FIELDS = ("cycle", "z", "err", "lock", "timing_freq", "carrier_freq",
          "agc_gain", "taps")


def record_words(frequency, ppm, carrier_error=0.0, phase=0, gain=None):
    words = [(0x4000 << 16) if tap == EQ_TAPS // 2 else 0
             for tap in range(EQ_TAPS)]
    timing = int(round((1.0 + ppm * 1e-6) * (1 << 30)))
    carrier = int(round((frequency + carrier_error) * (1 << 32)))
    if gain is None:
        gain = int(round(0x1000 / AMPLITUDE))
    return words + [timing, phase, carrier & 0xFFFFFFFF, gain]


def seed_stream(record, tag, channel=1):
    words = [(tag << 3) | channel]
    words += [(1 << 32) | word for word in record[:EQ_TAPS]]
    words += [(2 << 32) | word for word in record[EQ_TAPS:EQ_TAPS + 3]]
    words.append((3 << 32) | record[EQ_TAPS + 3])
    return words


# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------

def stimulus(name, symbols):
    """Pins of every cycle as (sample or None, run), the seed FIFO writes as
    (cycle, word), the records in the order they load, and the settings."""
    (rng_seed, mod_order, sigma, delay, ppm, frequency, carrier_error, fades,
     options) = CASES[name]
    settings = {key: value for key, value in options.items()
                if key not in SEED_OPTIONS}
    rng = np.random.default_rng(rng_seed)
    if options.get("noise") or options.get("floor"):
        count = 2 * symbols + 200
        axes = rng.integers(-2047, 2048, size=(count, 2))
        gaps = rng.random(count) < NOISE_GAPS
        if options.get("floor"):
            axes[:] = -2047
        pins = [(None if gaps[k] or k >= NOISE_CYCLES
                 else model.pack(int(axes[k, 0]), int(axes[k, 1])), True)
                for k in range(count)]
        first = record_words(0.0, 0, gain=options.get("seed_gain"))
        if options.get("floor"):
            first[:EQ_TAPS] = [FLOOR_TAP, FLOOR_TAP] + [0] * (EQ_TAPS - 2)
        return (mod_order, pins, [(0, word) for word in seed_stream(first, 1)],
                [first], settings)
    payload = model.Payload(256, mod_order, symbols + 200, 17, rng)
    samples, _ = model.protection_samples(
        payload, rng, 2 * symbols + 200, ppm=ppm, delay=delay,
        phase=float(rng.uniform(0, 2 * np.pi)), frequency=frequency,
        amplitude=AMPLITUDE, sigma=sigma * AMPLITUDE,
        fades=[(a, b, s * AMPLITUDE) for a, b, s in fades], rolloff=ROLLOFF)
    pins = [(word, True) for word in samples]
    first = record_words(frequency, ppm, carrier_error,
                         gain=options.get("seed_gain"))
    writes = [(0, word) for word in seed_stream(first, 1)]
    records = [first]
    if name != "switch":
        return mod_order, pins, writes, records, settings

    # A seed while running, a dropped seed, a seed that trickles in word by
    # word, holds of 37 cycles and of one, and cycles without a sample
    count = len(pins)
    stale = record_words(frequency, ppm, 5e-5, 0x60000000)
    writes += [(count // 3, word) for word in seed_stream(stale, 2)]
    records.append(stale)
    dropped = seed_stream(first, 0)
    dropped[5] = (2 << 32) | 7
    writes += [(count // 2 + 7 * k, word) for k, word in enumerate(dropped)]
    late = 2 * count // 3
    writes += [(late + 5 * k + (k * k) % 7, word)
               for k, word in enumerate(seed_stream(first, 3))]
    records.append(first)
    for start, length in ((count // 4, 37), (count * 3 // 5, 1)):
        for k in range(start, start + length):
            pins[k] = (pins[k][0], False)
    gaps = np.random.default_rng(rng_seed + 1).random(count) < 0.05
    for k in range(count // 2 - 400, count // 2):
        if gaps[k]:
            pins[k] = (None, pins[k][1])
    return mod_order, pins, writes, records, settings


# -----------------------------------------------------------------------------
# Design and model traces
# -----------------------------------------------------------------------------

def simulate(simulator, folder, name, mod_order, pins, writes, settings):
    os.makedirs(folder, exist_ok=True)
    inputs = os.path.join(folder, name + "_inputs.hex")
    seeds = os.path.join(folder, name + "_seeds.hex")
    trace = os.path.join(folder, name + "_trace.txt")
    log = os.path.join(folder, name + ".log")
    with open(inputs, "w") as handle:
        for word, run in pins:
            valid = word is not None
            handle.write("%07x\n" % ((int(run) << 25) | (int(valid) << 24)
                                     | (word if valid else 0)))
    with open(seeds, "w") as handle:
        for cycle, word in writes:
            handle.write("%016x\n" % ((cycle << 34) | word))
    if os.path.exists(trace):
        os.remove(trace)
    command = shlex.split(simulator) + [
        "+inputs=" + inputs, "+seeds=" + seeds, "+trace=" + trace,
        "+cycles=%d" % len(pins), "+seed_count=%d" % len(writes),
        "+order=%d" % mod_order,
        "+gains=%06x" % settings.get("loop_gains", RESET_GAINS),
        "+target=%03x" % settings.get("agc_target", RESET_TARGET),
        "+track=%d" % int(settings.get("track", True))]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(trace):
        return None
    if "demod_exact_tb: DONE" not in open(log).read():
        return None

    symbols, headers, loads = [], [], []
    for line in open(trace):
        fields = line.split()
        if fields[0] == "S":
            word = int(fields[2], 16)
            symbols.append((int(fields[1]), word & 0xFFFFFF, int(fields[6]),
                            bool((word >> 24) & 1), int(fields[3], 16),
                            int(fields[4], 16), int(fields[5], 16),
                            [int(tap, 16) for tap in fields[7:]]))
        elif fields[0] == "H":
            headers.append(int(fields[1]))
        elif fields[0] == "R":
            loads.append(int(fields[1]))
    return symbols, headers, loads


def model_trace(mod_order, pins, records, headers, loads, settings):
    """The reset's demodulator from edge 1, then one for each load.

    The restart acts at the edge after load rises, and the edge after that
    takes sample 0. A header acts on the lock detector at the edge after it.
    """
    header_edges = set(edge + 1 for edge in headers)
    starts = [1] + [edge + 2 for edge in loads]
    seeds = [None] + records
    symbols = []
    for number, start in enumerate(starts):
        stop = loads[number] + 1 if number < len(loads) else len(pins)
        demod = model.ProtectionDemod(EQ_TAPS, mod_order, seeds[number],
                                      **settings)
        for edge in range(start, stop):
            word, run = pins[edge]
            demod.clock(word, run=run, header=edge in header_edges)
        for symbol in demod.output:
            symbols.append((symbol.cycle + start,) + tuple(symbol[1:]))
    return symbols


def compare(design, reference):
    mismatches = abs(len(design) - len(reference))
    first = None
    for index, (ours, theirs) in enumerate(zip(design, reference)):
        fields = [field for field, a, b in zip(FIELDS, ours, theirs)
                  if a != b]
        if fields:
            mismatches += 1
            if first is None:
                first = (index, fields, ours[:7], theirs[:7])
    return mismatches, first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True,
                        help="command that builds and runs the trace bench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--symbols", type=int, default=8000)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    failures = 0
    for name in arguments.cases:
        mod_order, pins, writes, records, settings = stimulus(
            name, arguments.symbols)
        traced = simulate(arguments.sim, arguments.out, name, mod_order, pins,
                          writes, settings)
        if traced is None:
            print("FAIL  %s: no trace, see %s" % (
                name, os.path.join(arguments.out, name + ".log")))
            failures += 1
            continue
        design, headers, loads = traced
        if len(loads) != len(records):
            print("FAIL  %s: %d seeds loaded, %d sent" % (
                name, len(loads), len(records)))
            failures += 1
            continue
        reference = model_trace(mod_order, pins, records, headers, loads,
                                settings)
        mismatches, first = compare(design, reference)
        if mismatches or not design:
            failures += 1
            print("FAIL  %s: %d symbols, %d from the model, %d mismatches"
                  % (name, len(design), len(reference), mismatches))
            if first is not None:
                index, fields, ours, theirs = first
                print("      first at symbol %d in %s" % (
                    index, ", ".join(fields)))
                print("      design %s" % (ours,))
                print("      model  %s" % (theirs,))
        else:
            locked = next((index for index, symbol in enumerate(design)
                           if symbol[3]), None)
            quick = sum(1 for before, after in zip(design, design[1:])
                        if after[0] - before[0] == 1)
            print("PASS  %s: %d symbols over %d cycles, %d restarts, "
                  "lock from symbol %s, %d symbols a cycle apart" % (
                      name, len(design), len(pins), len(loads), locked, quick))
    if failures:
        print("demod_exact: FAIL, %d of %d cases" % (failures,
                                                     len(arguments.cases)))
        return 1
    print("demod_exact: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
