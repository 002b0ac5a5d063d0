#!/usr/bin/env python3
"""Writes the corner cases of tests/bench from the reference model into tests/cases."""
import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fhc_dsp as dsp  # noqa: E402
import hb_coeffs  # noqa: E402
from case_files import read_case, write_case  # noqa: E402
from fhc_model import (DEFAULT_HB1_TAPS, HB2_TAPS, SliceModel, cyclic_prefix, hb_delay, part_word,  # noqa: E402
                       symbol_word, word_cycle)
from fhc_packets import PART_15, PART_30, PRBS, Prb, Section, build_packet  # noqa: E402
from gen_vectors import (ADVANCE, EAXC_IDS, SATURATION_FREE, Schedule, air_time, base_config,  # noqa: E402
                         check_timing, pre_frame_ops)

CASES = ("saturation", "half_subframe")
CLIPPING_STAGES = ("transform", "rotation", "nco", "combiner", "hb1", "hb2")


class ClipCount:
    """Counts values clipped at each stage, by sign, while the model runs."""

    def __init__(self):
        self.counts = {(stage, sign): 0 for stage in CLIPPING_STAGES for sign in "+-"}
        self.hb_inputs = []
        self.saturate_array = dsp.saturate_array
        self.interpolate = hb_coeffs.interpolate

    def add(self, stage, values, bits):
        values = np.asarray(values)
        self.counts[stage, "+"] += int(np.count_nonzero(values > (1 << (bits - 1)) - 1))
        self.counts[stage, "-"] += int(np.count_nonzero(values < -(1 << (bits - 1))))

    def __enter__(self):
        def counting_saturate(values, bits, stats=None, key=None):
            if key in CLIPPING_STAGES:
                self.add(key, values, bits)
            return self.saturate_array(values, bits, stats, key)

        def recording_interpolate(samples, taps):
            self.hb_inputs.append((taps, list(samples)))
            return self.interpolate(samples, taps)

        dsp.saturate_array = counting_saturate
        hb_coeffs.interpolate = recording_interpolate
        return self

    def __exit__(self, *exception):
        dsp.saturate_array = self.saturate_array
        hb_coeffs.interpolate = self.interpolate

    def count_filters(self, hb1_taps, word_count):
        """Clipped half-band outputs among those that reach the compared words."""
        delay = hb_delay(hb1_taps)
        for taps, samples in self.hb_inputs:
            stage = "hb2" if taps == HB2_TAPS else "hb1"
            inputs = (word_count + delay) // (2 if stage == "hb2" else 4) + 1
            coeffs = hb_coeffs.unique_coefficients(taps)
            k = len(coeffs) - 1
            kernel = [0] * (2 * k + 2)
            for i, coeff in enumerate(coeffs):
                kernel[i] += coeff
                kernel[2 * k + 1 - i] += coeff
            line = np.array(samples[:inputs], dtype=object)
            sums = np.convolve(line, np.array(kernel, dtype=object))[:len(line)]
            self.add(stage, [(int(value) + (1 << 16)) >> 17 for value in sums], 16)


def random_prbs(rng, count, exponents):
    prbs = []
    for _ in range(count):
        mantissas = [int(value) for value in rng.integers(-256, 256, 24)]
        prbs.append(Prb(int(rng.choice(exponents)), mantissas, int(rng.integers(0, 16))))
    return prbs


def full_load(rng, symbols, exponents, sent=None):
    """Every PRB of the given symbols in two sections a packet, about 30 us before air time."""
    requests = []
    for part in (PART_30, PART_15):
        for symbol in symbols[part]:
            for antenna in range(2):
                cut = int(rng.integers(5, PRBS[part] - 5))
                sections = [Section(0, random_prbs(rng, cut, exponents[part]), 1),
                            Section(cut, random_prbs(rng, PRBS[part] - cut, exponents[part]), 2)]
                if sent is not None:
                    sent.extend(prb for section in sections for prb in section.prbs)
                entry = antenna + (0 if part == PART_30 else 2)
                message = build_packet(EAXC_IDS[entry], part, symbol, sections, sequence=symbol)
                requests.append((air_time(part, symbol) - ADVANCE, part, message))
    requests.sort(key=lambda request: request[0])
    schedule = Schedule()
    for cycle, part, message in requests:
        schedule.add(message, cycle, part, filler=int(rng.integers(0, 1 << 63)))
    return schedule


# Unscaled 15 kHz stages and full-scale samples clip every saturating stage, both ways, and exponent 8
# clips the expansion of every mantissa position of a PRB.
def case_saturation(rng):
    config = base_config(rng, 0x0F0, 0x000, (301, -419))
    prbs = []
    schedule = full_load(rng, {PART_30: (1, 2), PART_15: (1,)}, {PART_30: (4, 5), PART_15: (6, 7, 8)}, prbs)
    for position in range(24):
        values = [prb.mantissas[position] << prb.exponent for prb in prbs]
        if max(values) <= 32767 or min(values) >= -32768:
            raise RuntimeError(f"saturation: mantissa {position} of a PRB never clips both ways")
    return schedule, pre_frame_ops(config), part_word(PART_15, 1) + 500


# The long symbols that open the second half-subframe: 30 kHz symbol 14 and 15 kHz symbol 7, with the
# normal symbols before them, so that prefixes of 88 and 40 samples, INC_LONG and the half-subframe mark
# all carry data.
def case_half_subframe(rng):
    config = base_config(rng, 0x2D5, 0x0AB, (-233, 517))
    schedule = full_load(rng, {PART_30: (13, 14, 15), PART_15: (6, 7)}, {PART_30: (4, 5), PART_15: (4, 5)})
    return schedule, pre_frame_ops(config), symbol_word(15) + 300


BUILDERS = {"saturation": (case_saturation, 505), "half_subframe": (case_half_subframe, 606)}


def generate(name, hb1_taps, folder):
    builder, seed = BUILDERS[name]
    with ClipCount() as clipped:
        schedule, ops, word_count = builder(np.random.default_rng(seed))
        check_timing(name, schedule, ops)
        result = SliceModel(hb1_taps=hb1_taps).run(schedule.beats, ops, word_count)
        clipped.count_filters(hb1_taps, word_count)
    if any(result.counters.values()):
        raise RuntimeError(f"{name}: traffic was dropped: {result.counters}")

    if name == "saturation":
        missing = [f"{stage}{sign}" for (stage, sign), count in clipped.counts.items() if count == 0]
        if missing:
            raise RuntimeError(f"{name}: nothing clipped at {', '.join(missing)}")
    else:
        for key in SATURATION_FREE:
            if result.stats.get(key, 0):
                raise RuntimeError(f"{name}: {result.stats[key]} saturations in {key}")
        for part, symbol in ((PART_30, 14), (PART_15, 7)):
            first = part_word(part, symbol)
            length = cyclic_prefix(part, symbol) * (1 if part == PART_30 else 4)
            prefix = result.part_samples[part][0][0][first:first + length]
            if not np.any(prefix):
                raise RuntimeError(f"{name}: the prefix of part {part} symbol {symbol} carries no data")

    last_cycle = max(word_cycle(word_count - 1) + 18, schedule.beats[-1].cycle + 1000)
    write_case(os.path.join(folder, name), schedule.beats, ops, result.words, result.counters, hb1_taps,
               last_cycle)
    return {"beats": len(schedule.beats), "apb": len(ops), "words": word_count, "last_cycle": last_cycle,
            "clipped": {f"{stage}{sign}": count for (stage, sign), count in clipped.counts.items()}}


def check(name, folder):
    meta, beats, ops, words = read_case(os.path.join(folder, name))
    result = SliceModel(hb1_taps=meta["hb1_taps"]).run(beats, ops, meta["words"])
    differences = sum(1 for expected, modelled in zip(words, result.words) if expected != modelled)
    if result.counters != {key: meta[key] for key in ("malformed", "eaxc", "early", "late")}:
        differences += 1
    print(f"{name}: {'FAIL' if differences else 'PASS'}, {differences} differences over {len(words)} words")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hb1-taps", type=int, default=DEFAULT_HB1_TAPS)
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--check", action="store_true", help="compare the case files with the model")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    if args.check:
        return 1 if sum(check(name, args.output) for name in args.cases) else 0
    for name in args.cases:
        print(name, generate(name, args.hb1_taps, args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
