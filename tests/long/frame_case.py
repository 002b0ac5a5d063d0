#!/usr/bin/env python3
"""Writes the frame case of the long run into tests/cases/frame, or checks it against the model."""
import argparse
import os
import sys
import time

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from case_files import read_lines  # noqa: E402
from fhc_model import (DEFAULT_HB1_TAPS, PRE_FRAME, SYMBOLS_PER_FRAME, ApbOp, SliceModel,  # noqa: E402
                       part_word, word_cycle)
from fhc_packets import PART_15, PART_30, PRBS, Beat, Section, build_packet  # noqa: E402
from gen_vectors import (ADVANCE, EAXC_IDS, SATURATION_FREE, Schedule, air_time, base_config,  # noqa: E402
                         check_timing, pre_frame_ops, random_prbs)

SEED = 707
FOLDER = os.path.join(ROOT, "tests", "cases", "frame")
META_FIELDS = ("beats", "apb", "words", "malformed", "eaxc", "early", "late", "hb1_taps", "last_cycle",
               "nonzero")

# Symbols around the first subframe boundary and around the frame wrap, counted from the alignment
SYMBOLS = {PART_30: (27, 28, 29, 279, 280, 281), PART_15: (13, 14, 15, 139, 140, 141)}

# Sections dropped at the wrap: sent with the packets of the first symbol of frame 1, when that symbol
# and the next are the open ones
WRAP_LATE = {PART_30: 279, PART_15: 139}
WRAP_EARLY = {PART_30: 2, PART_15: 2}


def packet(part, antenna, symbol, sections):
    entry = antenna + (0 if part == PART_30 else 2)
    frame_symbol = symbol % SYMBOLS_PER_FRAME[part]
    return build_packet(EAXC_IDS[entry], part, frame_symbol, sections, sequence=symbol & 0xFFFF,
                        frame=symbol // SYMBOLS_PER_FRAME[part])


def build(rng):
    config = base_config(rng, 0x2D5, 0x0AB, (-233, 517))
    requests = []
    for part, symbols in SYMBOLS.items():
        for symbol in symbols:
            for antenna in range(2):
                cut = int(rng.integers(5, PRBS[part] - 5))
                sections = [Section(0, random_prbs(rng, cut), 1),
                            Section(cut, random_prbs(rng, PRBS[part] - cut), 2)]
                requests.append((air_time(part, symbol) - ADVANCE, part, packet(part, antenna, symbol, sections)))
        first = SYMBOLS_PER_FRAME[part]
        for symbol in (WRAP_LATE[part], WRAP_EARLY[part]):
            requests.append((air_time(part, first) - ADVANCE, part,
                             packet(part, 1, symbol, [Section(0, random_prbs(rng, 1), 3)])))
    requests.sort(key=lambda request: request[0])
    schedule = Schedule()
    for cycle, part, message in requests:
        schedule.add(message, cycle, part, filler=int(rng.integers(0, 1 << 63)))
    word_count = part_word(PART_15, SYMBOLS[PART_15][-1] + 1) + 300
    return schedule, pre_frame_ops(config), word_count


def model_words(beats, ops, word_count, hb1_taps):
    result = SliceModel(hb1_taps=hb1_taps).run(beats, ops, word_count)
    nonzero = [(j, word) for j, word in enumerate(result.words) if word & ((1 << 60) - 1)]
    return result, nonzero


def write(folder, schedule, ops, result, nonzero, word_count, hb1_taps, last_cycle):
    os.makedirs(folder, exist_ok=True)
    beat_lines = [f"{beat.cycle:08x}{int(beat.last):01x}{beat.keep:02x}{beat.data:016x}" for beat in schedule.beats]
    apb_lines = []
    for op in ops:
        cycle = 0xFFFFFFFF if op.cycle is PRE_FRAME else op.cycle
        apb_lines.append(f"{cycle:08x}{op.op:01x}{op.address & 0xFFF:03x}{op.data & 0xFFFFFFFF:08x}")
    counters = result.counters
    meta = [len(beat_lines), len(apb_lines), word_count, counters["malformed"], counters["eaxc"],
            counters["early"], counters["late"], hb1_taps, last_cycle, len(nonzero)]
    files = {"meta.hex": [f"{value:08x}" for value in meta], "beats.hex": beat_lines, "apb.hex": apb_lines,
             "nonzero.hex": [f"{j:08x}{word:016x}" for j, word in nonzero]}
    for name, lines in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("".join(line + "\n" for line in lines))


def read(folder):
    meta = dict(zip(META_FIELDS, (int(line, 16) for line in read_lines(folder, "meta.hex"))))
    beats = [Beat(int(line[0:8], 16), int(line[11:27], 16), int(line[9:11], 16), bool(int(line[8], 16) & 1))
             for line in read_lines(folder, "beats.hex")]
    ops = []
    for line in read_lines(folder, "apb.hex"):
        cycle = int(line[0:8], 16)
        ops.append(ApbOp(PRE_FRAME if cycle == 0xFFFFFFFF else cycle, int(line[8], 16), int(line[9:12], 16),
                         int(line[12:20], 16)))
    nonzero = [(int(line[0:8], 16), int(line[8:24], 16)) for line in read_lines(folder, "nonzero.hex")]
    return meta, beats, ops, nonzero


def generate(hb1_taps, folder):
    schedule, ops, word_count = build(np.random.default_rng(SEED))
    check_timing("frame", schedule, ops)
    result, nonzero = model_words(schedule.beats, ops, word_count, hb1_taps)
    for key in SATURATION_FREE:
        if result.stats.get(key, 0):
            raise RuntimeError(f"frame: {result.stats[key]} saturations in {key}")
    expected_drops = {"malformed": 0, "eaxc": 0, "early": 2, "late": 2}
    if result.counters != expected_drops:
        raise RuntimeError(f"frame: counters {result.counters}, expected {expected_drops}")

    # every data symbol must reach the port, and nothing else
    carried = {j for j, _ in nonzero}
    for part, symbols in SYMBOLS.items():
        for symbol in symbols:
            if part_word(part, symbol) not in carried:
                raise RuntimeError(f"frame: first word of part {part} symbol {symbol} carries no sample")
    quiet = range(part_word(PART_15, SYMBOLS[PART_15][2] + 1) + 64, part_word(PART_15, SYMBOLS[PART_15][3]) - 64)
    if min(carried) < part_word(PART_15, SYMBOLS[PART_15][0]) - 64 or any(j in quiet for j in carried):
        raise RuntimeError("frame: samples outside the symbols that carry data")

    last_cycle = max(word_cycle(word_count - 1) + 18, schedule.beats[-1].cycle + 1000)
    write(folder, schedule, ops, result, nonzero, word_count, hb1_taps, last_cycle)
    return {"beats": len(schedule.beats), "apb": len(ops), "words": word_count, "nonzero": len(nonzero),
            "last_cycle": last_cycle, "counters": result.counters}


def check(folder):
    meta, beats, ops, nonzero = read(folder)
    _, modelled = model_words(beats, ops, meta["words"], meta["hb1_taps"])
    differences = sum(1 for expected, got in zip(nonzero, modelled) if expected != got)
    differences += abs(len(nonzero) - len(modelled))
    print(f"frame: {'FAIL' if differences else 'PASS'}, {differences} differences over {meta['words']} words "
          f"({len(modelled)} with samples)")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hb1-taps", type=int, default=DEFAULT_HB1_TAPS)
    parser.add_argument("--output", default=FOLDER)
    parser.add_argument("--check", action="store_true", help="compare the case files with the model")
    args = parser.parse_args()
    started = time.time()
    if args.check:
        status = 1 if check(args.output) else 0
    else:
        print("frame", generate(args.hb1_taps, args.output))
        status = 0
    print(f"model time {time.time() - started:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
