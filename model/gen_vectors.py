#!/usr/bin/env python3
"""Writes the test vectors of tests/cases/ from the reference model."""
import argparse
import itertools
import os
import sys

import numpy as np

import fhc_dsp as dsp
from case_files import NO_WORD, read_case, write_case
from fhc_model import (ADDRESS_CONTROL, ADDRESS_TWIDDLE15, ADDRESS_TWIDDLE30, CENTRE, DEFAULT_HB1_TAPS,
                       DEFAULT_L15, EGRESS_DELAY, OP_READ, OP_WRITE, POINTS, PRE_FRAME, ApbOp, SliceModel,
                       part_instant, symbol_word, transform_start, window_margin, word_cycle)
from fhc_packets import PART_15, PART_30, PRBS, Prb, Section, build_packet, to_beats

CASES = ("workload", "errors", "commit", "limited_lane", "exact_limits")
SEEDS = {"workload": 101, "errors": 202, "commit": 303, "limited_lane": 404, "exact_limits": 505}
EAXC_IDS = (0x1100, 0x1101, 0x2100, 0x2101)
# 30 us before air time, in quarter cycles
ADVANCE = 8294
PACKET_GAP = 4
WINDOW_MARGIN = 500
COMMIT_MARGIN = 2000
L15_CHECK = (0, DEFAULT_L15, 440, 1000, 2000)
SATURATION_FREE = ("transform", "rotation", "nco", "combiner")
MAY_SATURATE = {"errors": SATURATION_FREE, "limited_lane": ("combiner",), "exact_limits": ("combiner",)}
# words that leave after the last compared one before the testbench reads STATUS at the end of a case
STATUS_TAIL = 256


def air_time(part, symbol):
    return part_instant(part, symbol) + EGRESS_DELAY


def random_prbs(rng, count, exponents=(4, 5)):
    prbs = []
    for _ in range(count):
        mantissas = [int(value) for value in rng.integers(-256, 256, 24)]
        prbs.append(Prb(int(rng.choice(exponents)), mantissas, int(rng.integers(0, 16))))
    return prbs


def split_sections(rng, part, first, count, pieces):
    """Sections covering PRBs first to first + count - 1, cut at random places."""
    cuts = sorted(int(value) for value in rng.choice(np.arange(1, count), pieces - 1, replace=False))
    bounds = [0] + cuts + [count]
    sections = []
    for index in range(pieces):
        size = bounds[index + 1] - bounds[index]
        sections.append(Section(first + bounds[index], random_prbs(rng, size), section_id=index + 1))
    return sections


class Schedule:
    """Packets laid out on the ingress port in request order."""

    def __init__(self):
        self.beats = []
        self.packets = []
        self.next_free = 3

    def add(self, message, cycle, part, filler=0, edit=None):
        start = max(cycle, self.next_free)
        beats = to_beats(message, start, filler)
        if edit is not None:
            edit(beats)
        self.beats.extend(beats)
        self.packets.append((part, start, beats[-1].cycle))
        self.next_free = beats[-1].cycle + 1 + PACKET_GAP
        return start


# configuration

def base_config(rng, scale30, scale15, nco_shift, enables=(1, 1, 1, 1)):
    config = {}
    for entry, identifier in enumerate(EAXC_IDS):
        config[0x010 + 4 * entry] = identifier | (enables[entry] << 16)
    config[0x020] = scale30
    config[0x024] = scale15
    config[0x030] = nco_shift[0] & 0x7FF
    config[0x034] = nco_shift[1] & 0x7FF
    for rotation in range(4):
        for offset in (0x0, 0x4, 0x8):
            config[0x080 + 16 * rotation + offset] = int(rng.integers(1, 1 << 16))
    return config


def pre_frame_ops(config):
    ops = []
    for part, base in ((1024, ADDRESS_TWIDDLE30), (512, ADDRESS_TWIDDLE15)):
        for k, word in enumerate(dsp.twiddle_table(part)):
            ops.append(ApbOp(PRE_FRAME, OP_WRITE, base + 4 * k, word))
    for address in (0x000, ADDRESS_TWIDDLE30, ADDRESS_TWIDDLE30 + 4 * 128, ADDRESS_TWIDDLE15 + 4 * 255):
        ops.append(ApbOp(PRE_FRAME, OP_READ, address, None))
    for address, value in sorted(config.items()):
        ops.append(ApbOp(PRE_FRAME, OP_WRITE, address, value))
    ops.append(ApbOp(PRE_FRAME, OP_READ, 0x020, None))
    ops.append(ApbOp(PRE_FRAME, OP_WRITE, ADDRESS_CONTROL, 1))
    return ops


def full_packets(rng, part, symbols, most_sections):
    for symbol in symbols:
        for antenna in range(2):
            sections = split_sections(rng, part, 0, PRBS[part], int(rng.integers(2, most_sections + 1)))
            entry = antenna + (0 if part == PART_30 else 2)
            message = build_packet(EAXC_IDS[entry], part, symbol, sections, sequence=symbol, frame=0)
            yield air_time(part, symbol) - ADVANCE, part, message


def schedule_full_load(rng, schedule, symbols30, symbols15):
    requests = list(full_packets(rng, PART_30, symbols30, 4))
    requests += list(full_packets(rng, PART_15, symbols15, 3))
    requests.sort(key=lambda request: request[0])
    for cycle, part, message in requests:
        schedule.add(message, cycle, part, filler=int(rng.integers(0, 1 << 63)))


# cases

def case_workload(rng):
    config = base_config(rng, 0x155, 0x155, (604, -604))
    ops = pre_frame_ops(config)
    schedule = Schedule()
    schedule_full_load(rng, schedule, (1, 2, 3), (1, 2))
    for cycle, address in ((1500, ADDRESS_TWIDDLE30 + 4 * 37), (8000, ADDRESS_TWIDDLE15 + 4 * 200),
                           (17200, ADDRESS_TWIDDLE15 + 4 * 64), (18000, ADDRESS_TWIDDLE30 + 4 * 255),
                           (30000, ADDRESS_TWIDDLE15 + 4 * 1), (30100, 0x030)):
        ops.append(ApbOp(cycle, OP_READ, address, None))
    return schedule, ops, symbol_word(4)


def case_commit(rng):
    config = base_config(rng, 0x155, 0x155, (604, -604))
    ops = pre_frame_ops(config)
    schedule = Schedule()
    schedule_full_load(rng, schedule, (1, 2, 3, 4), (1, 2))

    # The commit lands after the transform start of 15 kHz symbol 1 and before its first sample, so the
    # NCO must keep the shift that the symbol took at its transform start.
    commit_cycle = part_instant(PART_30, 2) + 100
    update = {0x020: 0x2AB, 0x024: 0x1D5, 0x030: 517 & 0x7FF, 0x034: -700 & 0x7FF}
    for rotation in range(4):
        for offset in (0x0, 0x4, 0x8):
            update[0x080 + 16 * rotation + offset] = int(rng.integers(1, 1 << 16))
    cycle = commit_cycle - 800
    for address, value in sorted(update.items()):
        ops.append(ApbOp(cycle, OP_WRITE, address, value))
        cycle += 20
    ops.append(ApbOp(commit_cycle, OP_WRITE, ADDRESS_CONTROL, 1))
    ops.append(ApbOp(commit_cycle + 2000, OP_READ, ADDRESS_CONTROL, None))
    ops.append(ApbOp(commit_cycle + 2100, OP_READ, 0x034, None))
    return schedule, ops, symbol_word(5)


def case_errors(rng):
    config = base_config(rng, 0x3FF, 0x1FF, (310, -455), enables=(1, 1, 1, 0))
    ops = pre_frame_ops(config)
    schedule = Schedule()
    a30, b30, a15, b15 = EAXC_IDS

    def packet(eaxc, part, symbol, sections, cycle, **options):
        edit = options.pop("edit", None)
        message = build_packet(eaxc, part, symbol, sections, sequence=int(rng.integers(0, 1 << 16)), **options)
        schedule.add(message, cycle, part, filler=int(rng.integers(0, 1 << 63)), edit=edit)

    def prbs(count, exponents=(4, 5)):
        return random_prbs(rng, count, exponents)

    def keep_at(index, keep):
        def edit(beats):
            beats[index].keep = keep
        return edit

    def cut_after(index):
        def edit(beats):
            del beats[index + 1:]
            beats[index].last = True
        return edit

    # 30 kHz symbol 1 and 15 kHz symbol 1 while both parts have symbols 1 and 2 open
    t = 1500
    packet(a30, PART_30, 1, [Section(0, prbs(10), 1), Section(10, prbs(10), 2), Section(15, prbs(10), 3)], t)
    packet(b30, PART_30, 1, [Section(0, prbs(38), 1, num_field=0)], t)
    packet(a30, PART_30, 1, [Section(24, prbs(4), 4)], t)
    packet(a30, PART_30, 1, [Section(30, prbs(6), 5)], t, header_override={0: 0x11})
    packet(b30, PART_30, 1, [Section(30, prbs(6), 5)], t, header_override={1: 0x02})
    packet(a30, PART_30, 1, [Section(30, prbs(6), 5)], t, header_override={8: 0x10})
    packet(a30, PART_30, 1, [Section(30, prbs(2), 6)], t, trailer=bytes(8))
    packet(a30, PART_30, 1, [Section(34, prbs(4), 7)], t, edit=cut_after(10))
    packet(b30, PART_30, 2, [Section(6, prbs(4), 8)], t, edit=keep_at(9, 0x7F))
    packet(b30, PART_30, 2, [Section(12, prbs(1), 9)], t, edit=keep_at(5, 0x0B))
    packet(b30, PART_30, 2, [Section(14, prbs(1), 10)], t, edit=keep_at(5, 0x00))
    packet(a30, PART_30, 2, [Section(2, prbs(2), 11), Section(30, prbs(10), 12)], t)
    packet(a30, PART_30, 2, [Section(5, prbs(2), 13), Section(7, prbs(1), 14, rb=1)], t)
    packet(b30, PART_30, 2, [Section(20, prbs(1), 15, sym_inc=1)], t)
    packet(b30, PART_30, 2, [Section(20, prbs(3), 16)], t)
    packet(a15, PART_15, 1, [Section(0, prbs(25), 1)], t)
    packet(a15, PART_15, 1, [Section(4, prbs(2), 2), Section(20, prbs(6), 3)], t)
    packet(a15, PART_15, 1, [Section(10, prbs(3), 4)], t, header_override={8: 0x98})
    packet(0x3333, PART_15, 1, [Section(0, prbs(3), 1)], t)
    packet(b15, PART_15, 1, [Section(0, prbs(3), 1)], t)

    # early and late sections while both parts have symbols 1 and 2 open
    t = 4000
    packet(a30, PART_30, 3, [Section(0, prbs(2), 1), Section(2, prbs(2), 2)], t)
    packet(b30, PART_30, 142, [Section(0, prbs(1), 1)], t)
    packet(b30, PART_30, 143, [Section(0, prbs(1), 1)], t)
    packet(a30, PART_30, 0, [Section(0, prbs(1), 1)], t)
    packet(a30, PART_30, 279, [Section(0, prbs(2), 1), Section(2, prbs(1), 2, rb=1)], t)
    packet(a15, PART_15, 3, [Section(0, prbs(1), 1)], t)
    packet(a15, PART_15, 72, [Section(0, prbs(1), 1)], t)
    packet(a15, PART_15, 73, [Section(0, prbs(1), 1)], t)
    packet(a15, PART_15, 0, [Section(0, prbs(1), 1)], t)

    # 30 kHz symbol 1 is closed and symbol 2 is the only one open
    t = 8200
    packet(a30, PART_30, 1, [Section(0, prbs(2), 1)], t)
    packet(b30, PART_30, 4, [Section(0, prbs(2), 1)], t)
    packet(b30, PART_30, 2, [Section(22, prbs(5), 1)], t)
    packet(a15, PART_15, 2, [Section(0, prbs(12), 1), Section(12, prbs(13), 2)], t)

    # 30 kHz symbols 2 and 3 open
    t = 11500
    packet(a30, PART_30, 2, [Section(10, prbs(12), 1)], t)
    packet(a30, PART_30, 3, [Section(0, prbs(19), 1), Section(19, prbs(19), 2)], t)
    packet(b30, PART_30, 3, [Section(3, prbs(30), 1), Section(8, [Prb(8, [255, -256] + [3] * 22)], 2)], t)
    packet(a15, PART_15, 1, [Section(5, prbs(20), 1)], t)
    packet(a15, PART_15, 2, [Section(30, prbs(1), 1)], t)
    packet(a15, PART_15, 2, [Section(19, prbs(6), 1)], t)
    packet(a15, PART_15, 2, [Section(20, prbs(5), 2)], t)

    ops.append(ApbOp(20000, OP_READ, ADDRESS_TWIDDLE30 + 4 * 99, None))
    return schedule, ops, symbol_word(4)


# One bin of a grid, at bin_offset from the centre. With unscaled transforms every time sample carries the
# bin's value, turned by the bin's frequency and less a count or so for each twiddle product on its way.
def single_bin_packet(part, antenna, symbol, exponent, value_i, value_q, bin_offset=0):
    prb, offset = divmod((CENTRE[part] + bin_offset) % POINTS[part], 12)
    mantissas = [0] * 24
    mantissas[2 * offset] = value_i
    mantissas[2 * offset + 1] = value_q
    entry = antenna + (0 if part == PART_30 else 2)
    return build_packet(EAXC_IDS[entry], part, symbol, [Section(prb, [Prb(exponent, mantissas)], 1)],
                        sequence=symbol)


def schedule_requests(rng, requests):
    schedule = Schedule()
    for cycle, part, message in sorted(requests, key=lambda request: request[0]):
        schedule.add(message, cycle, part, filler=int(rng.integers(0, 1 << 63)))
    return schedule


def halved_sums(result, antenna, lane):
    total = result.part_samples[PART_30][antenna][lane] + result.part_samples[PART_15][antenna][lane]
    return (total + 1) >> 1


# Between two words the combiner's operands need not belong to one output instant. The 30 kHz sample of
# word j is read only 4 quarter cycles before it leaves, while the 15 kHz part has a latency of its own,
# and one adder may serve both antenna-carriers. So the case makes every sum of a 30 kHz sample with the
# 15 kHz sample of the instant before or after, or of the other antenna-carrier, pass the limits, while the
# sums of each word stay far inside them.
#
# Both parts of each antenna-carrier carry one tone of amplitude 29,747 at 384 subcarriers of 15 kHz
# (30 kHz bin 192, 15 kHz bin 0 shifted by the NCO), in opposite phase, so they cancel in every word of
# 30 kHz symbols 2 and 3. The 30 kHz phase steps by half a turn per symbol, because its cyclic prefix
# moves the tone by half a turn against the 15 kHz symbol in 30 kHz symbol 2 and not in symbol 3. AC1 is
# AC0 turned by half a turn, so a sum across the antenna-carriers is twice a sample. The tone turns by
# 67.5 degrees a word, which takes the difference of neighbouring samples up to 1.11 times the amplitude,
# and the bins' angle of 11.25 degrees puts a word on each peak of that difference.
TONE_BIN_30 = 192
TONE_SHIFT = 2 * TONE_BIN_30
TONE = (7, 228, 45)
HALF_TURN = 0x8000
LIMITED_LANE_TAIL = 500


def case_limited_lane(rng):
    config = base_config(rng, 0x000, 0x000, (TONE_SHIFT, TONE_SHIFT))
    for rotation in range(4):
        for offset in (0x0, 0x4, 0x8):
            config[0x080 + 16 * rotation + offset] = 0
    config[0x084] = HALF_TURN
    config[0x090] = HALF_TURN
    config[0x094] = HALF_TURN
    config[0x0B0] = HALF_TURN
    ops = pre_frame_ops(config)
    requests = []
    for antenna in range(2):
        for part, symbol, bin_offset in ((PART_30, 2, TONE_BIN_30), (PART_30, 3, TONE_BIN_30), (PART_15, 1, 0)):
            message = single_bin_packet(part, antenna, symbol, *TONE, bin_offset)
            requests.append((air_time(part, symbol) - ADVANCE, part, message))

    # AC1 Q alone past the limit at the start of 30 kHz symbol 4, where AC1 turns by half a turn
    requests.append((air_time(PART_30, 4) - ADVANCE, PART_30, single_bin_packet(PART_30, 1, 4, 8, 0, -128)))
    return schedule_requests(rng, requests), ops, symbol_word(4) + LIMITED_LANE_TAIL


def check_limited_lane(result):
    """The case must do what its comment says, or the testbench's SATURATED checks prove nothing."""
    first = symbol_word(4)
    hits = [j for j, lanes in enumerate(result.limited) if lanes]
    if not hits or not first <= hits[0] < first + 4 or any(result.limited[j] != 0b1000 for j in hits):
        raise RuntimeError("limited_lane: AC1 Q must be the only value limited, from 30 kHz symbol 4 on")
    if len(result.words) - 1 - hits[-1] < LIMITED_LANE_TAIL // 2:
        raise RuntimeError("limited_lane: too few clean words after the last limited one")

    # every pairing across instants or antenna-carriers passes the limits, in each lane and direction
    tone = slice(symbol_word(2) + 100, first - 100)
    samples_30 = result.part_samples[PART_30]
    samples_15 = result.part_samples[PART_15]
    for antenna in range(2):
        for lane in range(2):
            part_30 = samples_30[antenna][lane]
            part_15 = samples_15[antenna][lane]
            if abs(halved_sums(result, antenna, lane)[tone]).max() > 12000:
                raise RuntimeError(f"limited_lane: AC{antenna} lane {lane} does not cancel in its words")
            pairings = {"other antenna-carrier": part_30[tone] + samples_15[1 - antenna][lane][tone]}
            for step in (-1, 1):
                pairings[f"instant {step:+d}"] = np.roll(part_30, -step)[tone] + part_15[tone]
            for name, total in pairings.items():
                halved = (total + 1) >> 1
                if not ((halved > 16383).any() and (halved < -16384).any()):
                    raise RuntimeError(f"limited_lane: AC{antenna} lane {lane} with the {name} is not limited "
                                       "both ways")


# The limits exactly and one step beyond, for I and Q of both antenna-carriers. With unscaled transforms
# and phase 0 (cos 32767, sin -1), time sample 0 of a 30 kHz bin (32767, -32768) becomes (32765, -32768),
# which halves to (16383, -16384), and the other samples lie a few counts inside. A 15 kHz bin 0 at
# exponent 0 adds a few counts exactly to every word of its symbol. The first limited word limits I alone.
EXACT_LIMITS_PACKETS = (
    (PART_30, 1, 8, 255, -128),
    (PART_30, 2, 8, -128, 255),
    (PART_15, 1, 0, -2, -2),
    (PART_30, 4, 8, 255, -128),
    (PART_30, 5, 8, -64, 255),
    (PART_15, 2, 0, 2, 0),
    (PART_30, 6, 8, -128, -128),
    (PART_15, 3, 0, -2, -4),
)
EXACT_LIMITS_FIRST = symbol_word(4)


def case_exact_limits(rng):
    config = base_config(rng, 0x000, 0x000, (0, 0))
    for rotation in range(4):
        for offset in (0x0, 0x4, 0x8):
            config[0x080 + 16 * rotation + offset] = 0
    ops = pre_frame_ops(config)
    requests = []
    for antenna in range(2):
        for part, symbol, *values in EXACT_LIMITS_PACKETS:
            message = single_bin_packet(part, antenna, symbol, *values)
            requests.append((air_time(part, symbol) - ADVANCE, part, message))
    return schedule_requests(rng, requests), ops, symbol_word(7)


def check_exact_limits(result):
    hits = [j for j, lanes in enumerate(result.limited) if lanes]
    if not hits or not EXACT_LIMITS_FIRST <= hits[0] < EXACT_LIMITS_FIRST + 100 or result.limited[hits[0]] != 0b0101:
        raise RuntimeError("exact_limits: the first limited word must limit I of both antenna-carriers alone, "
                           "in 30 kHz symbol 4")
    before = slice(0, hits[0])
    after = slice(hits[0], len(result.words))
    for antenna in range(2):
        for lane in range(2):
            name = f"exact_limits: AC{antenna} {'IQ'[lane]}"
            halved = halved_sums(result, antenna, lane)
            flagged = (np.array(result.limited) >> (2 * antenna + lane)) & 1
            if (halved[before].max(), halved[before].min()) != (16383, -16384):
                raise RuntimeError(f"{name} does not reach 16383 and -16384 before the first limited word")
            if (halved[after].max(), halved[after].min()) != (16384, -16385):
                raise RuntimeError(f"{name} does not go exactly one step past both limits")
            beyond = (halved == 16384) | (halved == -16385)
            if (flagged != beyond).any():
                raise RuntimeError(f"{name} is flagged where it is not one step past a limit")


BUILDERS = {"workload": case_workload, "errors": case_errors, "commit": case_commit,
            "limited_lane": case_limited_lane, "exact_limits": case_exact_limits}


def check_timing(name, schedule, ops):
    """Keep the vectors free of the 15 kHz latency and of the crossing latencies."""
    worst = None
    for part, first, last in schedule.packets:
        margin = window_margin(part, first, last + 300, L15_CHECK)
        worst = margin if worst is None else min(worst, margin)
        if margin < WINDOW_MARGIN:
            raise RuntimeError(f"{name}: packet at {first} to {last} is {margin} cycles from a window edge")
    for op in ops:
        if op.cycle is PRE_FRAME or op.address != ADDRESS_CONTROL or op.op != OP_WRITE:
            continue
        for part, symbol, l15 in itertools.product((PART_30, PART_15), range(1, 8), L15_CHECK):
            distance = abs(transform_start(part, symbol, l15) - op.cycle)
            if distance < COMMIT_MARGIN:
                raise RuntimeError(f"{name}: commit at {op.cycle} is {distance} cycles from a transform")
    return worst


def generate(name, hb1_taps, output_root):
    rng = np.random.default_rng(SEEDS[name])
    schedule, ops, word_count = BUILDERS[name](rng)
    model = SliceModel(hb1_taps=hb1_taps)
    margin = check_timing(name, schedule, ops)
    result = model.run(schedule.beats, ops, word_count)
    for key in SATURATION_FREE:
        if key not in MAY_SATURATE.get(name, ()) and result.stats.get(key, 0):
            raise RuntimeError(f"{name}: {result.stats[key]} saturations in {key}")
    if name == "limited_lane":
        check_limited_lane(result)
    if name == "exact_limits":
        check_exact_limits(result)
    if not any(result.limited) and any(model.run(schedule.beats, ops, word_count + STATUS_TAIL).limited):
        raise RuntimeError(f"{name}: a word limited by the combiner leaves before STATUS is read")
    last_runtime = max([op.cycle for op in ops if op.cycle is not PRE_FRAME] + [0])
    last_cycle = max(word_cycle(word_count - 1) + 2 * 9, schedule.beats[-1].cycle + 1000, last_runtime + 3000)
    write_case(os.path.join(output_root, name), schedule.beats, ops, result.words, result.counters,
               hb1_taps, last_cycle, result.limited)
    return {"beats": len(schedule.beats), "apb": len(ops), "words": word_count, "last_cycle": last_cycle,
            "counters": result.counters, "margin": margin, "stats": result.stats}


def decode(word):
    fields = []
    for antenna in range(2):
        for lane in range(2):
            fields.append(dsp.signed(word >> (30 * antenna + 15 * lane), 15))
    return f"marks {word >> 60:x} AC0 ({fields[0]}, {fields[1]}) AC1 ({fields[2]}, {fields[3]})"


def check(name, folder):
    """Run the model on the inputs of a case folder and compare with its expected words."""
    meta, beats, ops, words = read_case(os.path.join(folder, name))
    result = SliceModel(hb1_taps=meta["hb1_taps"]).run(beats, ops, meta["words"])
    failures = 0
    for key in ("malformed", "eaxc", "early", "late"):
        if result.counters[key] != meta[key]:
            print(f"{name}: counter {key} is {meta[key]} in the file, {result.counters[key]} in the model")
            failures += 1
    hits = [j for j, lanes in enumerate(result.limited) if lanes] or [NO_WORD]
    if (meta.get("first_limited"), meta.get("last_limited")) != (hits[0], hits[-1]):
        print(f"{name}: limited words {meta.get('first_limited')} to {meta.get('last_limited')} in the file, "
              f"{hits[0]} to {hits[-1]} in the model")
        failures += 1
    for j, (expected, modelled) in enumerate(zip(words, result.words)):
        if expected != modelled:
            if failures < 10:
                print(f"{name}: word {j} at cycle {word_cycle(j)}: file {decode(expected)}, model {decode(modelled)}")
            failures += 1
    print(f"{name}: {'FAIL' if failures else 'PASS'}, {failures} differences over {len(words)} words")
    return failures


def list_packets(name, folder):
    """Print what the model makes of every packet of a case."""
    meta, beats, ops, _ = read_case(os.path.join(folder, name))
    result = SliceModel(hb1_taps=meta["hb1_taps"]).run(beats, ops, 0)
    starts = [beats[0].cycle] + [beats[i + 1].cycle for i, beat in enumerate(beats[:-1]) if beat.last]
    for start, packet in zip(starts, result.packets):
        writes = ", ".join(f"{30 if w.part == PART_30 else 15} kHz symbol {w.symbol} AC{w.antenna} "
                           f"PRB {w.start}+{len(w.prbs)}" for w in packet.writes)
        fault = "" if packet.fault_position is None else f" at byte {packet.fault_position}"
        print(f"{name}: cycle {start}: {packet.outcome}{fault}, early {packet.early}, late {packet.late}, "
              f"writes [{writes}]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hb1-taps", type=int, default=DEFAULT_HB1_TAPS)
    parser.add_argument("--output", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--check", action="store_true", help="compare existing case files with the model")
    parser.add_argument("--list", action="store_true", help="print the outcome of every packet of a case")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    if args.list:
        for name in args.cases:
            list_packets(name, args.output)
        return 0
    if args.check:
        return 1 if sum(check(name, args.output) for name in args.cases) else 0
    for name in args.cases:
        summary = generate(name, args.hb1_taps, args.output)
        print(name, summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
