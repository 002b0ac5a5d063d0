#!/usr/bin/env python3
"""Writes the test vectors of tests/cases/ from the reference model."""
import argparse
import itertools
import os
import sys

import numpy as np

import fhc_dsp as dsp
from case_files import NO_WORD, read_case, read_words, write_case
from fhc_model import (ADDRESS_CONTROL, ADDRESS_TWIDDLE15, ADDRESS_TWIDDLE30, CENTRE, DEFAULT_HB1_TAPS,
                       DEFAULT_L15, EGRESS_DELAY, OP_COMMIT_AT_START, OP_READ, OP_WRITE, POINTS, PRE_FRAME,
                       ApbOp, SliceModel, drain_start, part_instant, part_word, symbol_word, transform_start,
                       window_margin, word_cycle)
from fhc_packets import PART_15, PART_30, PRBS, Prb, Section, build_packet, to_beats

CASES = ("workload", "errors", "commit", "limited_lane", "exact_limits", "window_edges", "commit_edges")
SEEDS = {"workload": 101, "errors": 202, "commit": 303, "limited_lane": 404, "exact_limits": 505,
         "window_edges": 606, "commit_edges": 707}
# cases that put sections or commits on window edges and transform starts on purpose
EDGE_CASES = ("window_edges", "commit_edges")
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


# Sections on the edges of the receive windows. Each packet is placed so that a chosen beat is taken at a
# chosen quarter edge, and those beats are marked timed, so the testbench fails if the port takes them at
# another edge. Items, by the edge of the decisive beat:
#   Q309   15 kHz symbol 2, header on the edge that opens its buffer: written. Its PRB then waits for
#          the buffer clear, which holds the port.
#   Q315   30 kHz symbol 2, header 257 cycles before its buffer opens at Q572: early, though its PRB
#          reaches the grid after the opening.
#   Q7579  30 kHz symbol 1, three one-PRB sections: the first PRB ends one edge before the transform
#          start and is written, the second section's header shares that beat but its PRB ends after
#          the start (late, not written), and the third header comes after it (late).
#   Q10580 30 kHz symbol 3, header on the edge that opens its buffer: written.
#   Q17180 15 kHz symbol 1, 25 PRBs a beat every 3 cycles: PRBs 0 to 12 end before the transform
#          start and are written, 13 on are not, and the section counts late once.
#   Q17443 30 kHz symbol 2, 38 PRBs: PRB 21 ends one edge before the transform start, the rest later.
#   Q20180 15 kHz symbol 3, header one edge before its buffer opens: early.
#   Q20443 30 kHz symbol 4, header one edge before its buffer opens: early.
#   Q27308 30 kHz symbol 3, 38 PRBs: PRB 20 ends on the transform start edge and is not written.
WINDOW_EDGE_COUNTS = {"malformed": 0, "eaxc": 0, "early": 3, "late": 5}


def prb_end_beat(prb):
    """Beat that holds the last byte of PRB prb of a packet's first section."""
    return (12 + 4 + 28 * prb + 27) // 8


class EdgeSchedule:
    """Packets placed so that beat `key` of each is taken at a given quarter edge."""

    def __init__(self, rng):
        self.rng = rng
        self.beats = []
        self.packets = []
        self.plans = []

    def place(self, message, part, key, edge, timed, spacing=1, outcome=None):
        start = edge - 1 - spacing * key
        beats = to_beats(message, start, filler=int(self.rng.integers(0, 1 << 63)))
        for index, beat in enumerate(beats):
            beat.cycle = start + spacing * index
            beat.timed = index in timed
        if self.beats and beats[0].cycle <= self.beats[-1].cycle:
            raise RuntimeError(f"packet for edge {edge} overlaps the one before")
        self.beats.extend(beats)
        self.packets.append((part, beats[0].cycle, beats[-1].cycle))
        self.plans.append(outcome)


def one_section(rng, part, antenna, symbol, start, count):
    entry = antenna + (0 if part == PART_30 else 2)
    section = Section(start, random_prbs(rng, count), section_id=1)
    return build_packet(EAXC_IDS[entry], part, symbol, [section], sequence=symbol)


def case_window_edges(rng):
    config = base_config(rng, 0x155, 0x155, (604, -604))
    ops = pre_frame_ops(config)
    schedule = EdgeSchedule(rng)
    head = 1

    # 15 kHz opening at Q309, and a 30 kHz section judged before its own opening at Q572
    opening15 = drain_start(PART_15, 0)
    schedule.place(one_section(rng, PART_15, 0, 2, 6, 1), PART_15, head, opening15, {head},
                   outcome=([(PART_15, 2, 6, 1)], 0, 0))
    schedule.place(one_section(rng, PART_30, 0, 2, 10, 1), PART_30, head, opening15 + 6, {head},
                   outcome=([], 1, 0))

    # 30 kHz symbol 1 around its transform start
    close = transform_start(PART_30, 1)
    sections = [Section(5 + i, random_prbs(rng, 1), section_id=i + 1) for i in range(3)]
    message = build_packet(EAXC_IDS[0], PART_30, 1, sections, sequence=1)
    schedule.place(message, PART_30, prb_end_beat(0), close - 1, {head, prb_end_beat(0)},
                   outcome=([(PART_30, 1, 5, 1), (PART_30, 1, 6, 0)], 0, 2))

    # 30 kHz symbol 3 on the edge of its opening
    schedule.place(one_section(rng, PART_30, 0, 3, 37, 1), PART_30, head, drain_start(PART_30, 1), {head},
                   outcome=([(PART_30, 3, 37, 1)], 0, 0))

    # 15 kHz symbol 1 across its transform start, a beat every 3 cycles so that the fill keeps up
    close = transform_start(PART_15, 1)
    schedule.place(one_section(rng, PART_15, 1, 1, 0, 25), PART_15, prb_end_beat(12), close - 1,
                   {head, prb_end_beat(12)}, spacing=3, outcome=([(PART_15, 1, 0, 13)], 0, 1))

    # 30 kHz symbol 2 across its transform start
    close = transform_start(PART_30, 2)
    schedule.place(one_section(rng, PART_30, 1, 2, 0, 38), PART_30, prb_end_beat(21), close - 1,
                   {head, prb_end_beat(21)}, outcome=([(PART_30, 2, 0, 22)], 0, 1))

    # one edge before the openings at Q20181 (15 kHz symbol 3) and Q20444 (30 kHz symbol 4)
    schedule.place(one_section(rng, PART_15, 0, 3, 3, 1), PART_15, head, drain_start(PART_15, 1) - 1, {head},
                   outcome=([], 1, 0))
    schedule.place(one_section(rng, PART_30, 1, 4, 3, 1), PART_30, head, drain_start(PART_30, 2) - 1, {head},
                   outcome=([], 1, 0))

    # 30 kHz symbol 3: PRB 20 ends on the transform start edge
    close = transform_start(PART_30, 3)
    schedule.place(one_section(rng, PART_30, 0, 3, 0, 38), PART_30, prb_end_beat(20), close,
                   {head, prb_end_beat(19), prb_end_beat(20)}, outcome=([(PART_30, 3, 0, 20)], 0, 1))
    return schedule, ops, symbol_word(4)


def check_window_edges(schedule, result):
    """Every packet must come out of the model as the comment above says."""
    for index, (plan, packet) in enumerate(zip(schedule.plans, result.packets)):
        writes, early, late = plan
        got = [(w.part, w.symbol, w.start, len(w.prbs)) for w in packet.writes]
        if packet.outcome != "ok" or got != writes or (packet.early, packet.late) != (early, late):
            raise RuntimeError(f"window_edges: packet {index} gives {packet.outcome} {got} early {packet.early} "
                               f"late {packet.late}, planned {writes} early {early} late {late}")
    if result.counters != WINDOW_EDGE_COUNTS:
        raise RuntimeError(f"window_edges: counters {result.counters}, planned {WINDOW_EDGE_COUNTS}")


# Commits against transform starts, each on one part and one antenna-carrier, so that every symbol that
# can take either configuration has words of its own: 30 kHz symbol 1 on AC0, 15 kHz symbol 1 on AC1,
# 15 kHz symbol 2 on AC0 and 30 kHz symbol 5 on AC1. Each commit changes the scaling of its part and
# START, INC_NORMAL and INC_LONG of its own rotation set, and a 15 kHz one the NCO shift of its
# antenna-carrier, so a symbol that mixed the two configurations matches neither. No rotation set takes
# two such commits, since every later phase of the set would then depend on the first. Before all of
# them a commit at Q150 changes START0, START3 and NCO_SHIFT1 alone, and must leave symbol 0 of both
# parts on the set loaded at the alignment, so the first two blocks also hold the phases and the NCO
# shift that symbol 0 hands on. The setup leads are in fast cycles, for the testbench.
COMMIT_EDGES = (
    (PART_30, 1, 0, 23, 0x2AB),
    (PART_15, 1, 1, 20, 0x1D5),
    (PART_15, 2, 0, 14, 0x0AB),
    (PART_30, 5, 1, 14, 0x1AD),
)
SYMBOL0_COMMIT = 150
# Moves the transform starts against the APB clock. With it the last two setups come 16 to 17 fast cycles
# before their transform starts, where the RTL before the repair mixed the two configurations, and the
# first two about 24 and 21 cycles before theirs.
STROBE_DELAYS = {"commit_edges": 3}
COMMIT_WRITE_LEAD = 1500


def rotation_writes(rng, rotation):
    return {0x080 + 16 * rotation + offset: int(rng.integers(1, 1 << 16)) for offset in (0x0, 0x4, 0x8)}


def case_commit_edges(rng):
    config = base_config(rng, 0x155, 0x155, (604, -604))
    ops = pre_frame_ops(config)
    requests = []
    for part, symbol, antenna, _, _ in COMMIT_EDGES:
        entry = antenna + (0 if part == PART_30 else 2)
        sections = split_sections(rng, part, 0, PRBS[part], 3)
        message = build_packet(EAXC_IDS[entry], part, symbol, sections, sequence=symbol)
        requests.append((air_time(part, symbol) - ADVANCE, part, message))
    schedule = schedule_requests(rng, requests)

    # START0, START3 and NCO_SHIFT1 alone, copied before the first sample of symbol 0
    cycle = SYMBOL0_COMMIT - 100
    for address, value in ((0x080, int(rng.integers(1, 1 << 16))), (0x0B0, int(rng.integers(1, 1 << 16))),
                           (0x034, 311 & 0x7FF)):
        ops.append(ApbOp(cycle, OP_WRITE, address, value))
        cycle += 20
    ops.append(ApbOp(SYMBOL0_COMMIT, OP_WRITE, ADDRESS_CONTROL, 1))

    for part, symbol, antenna, lead, scale in COMMIT_EDGES:
        start = transform_start(part, symbol)
        update = {0x020 if part == PART_30 else 0x024: scale}
        update.update(rotation_writes(rng, antenna + (0 if part == PART_30 else 2)))
        if part == PART_15:
            update[0x030 + 4 * antenna] = int(rng.integers(-1024, 1024)) & 0x7FF
        cycle = start - COMMIT_WRITE_LEAD
        for address, value in sorted(update.items()):
            ops.append(ApbOp(cycle, OP_WRITE, address, value))
            cycle += 20
        ops.append(ApbOp(start, OP_COMMIT_AT_START, ADDRESS_CONTROL, lead))
    return schedule, ops, part_word(PART_15, 3) + 40


def commit_blocks(model, schedule, ops, word_count, result):
    """Words of each symbol that may take either configuration, as a block number per antenna-carrier.

    Block b + 1 covers the fields that change when commit b alone comes after its transform start. The
    blocks must not overlap, and the words with every commit late must be the blocks' late words.
    """
    fields = [[0, 0] for _ in range(word_count)]
    late_all = model.run(schedule.beats, ops, word_count, late_commits=range(len(COMMIT_EDGES)))
    for index in range(len(COMMIT_EDGES)):
        late = model.run(schedule.beats, ops, word_count, late_commits=(index,))
        changed = 0
        for j, (new, old) in enumerate(zip(result.words, late.words)):
            for antenna in range(2):
                shift = 30 * antenna
                if (new >> shift) & 0x3FFFFFFF != (old >> shift) & 0x3FFFFFFF:
                    if fields[j][antenna]:
                        raise RuntimeError(f"commit_edges: word {j} AC{antenna} depends on two commits")
                    fields[j][antenna] = index + 1
                    if (old >> shift) & 0x3FFFFFFF != (late_all.words[j] >> shift) & 0x3FFFFFFF:
                        raise RuntimeError(f"commit_edges: word {j} AC{antenna} differs with every commit late")
                    changed += 1
        if changed < 1000:
            raise RuntimeError(f"commit_edges: commit {index} changes only {changed} fields")
    for j, (new, old) in enumerate(zip(result.words, late_all.words)):
        if new != old and not all(fields[j]):
            for antenna in range(2):
                shift = 30 * antenna
                if not fields[j][antenna] and (new >> shift) & 0x3FFFFFFF != (old >> shift) & 0x3FFFFFFF:
                    raise RuntimeError(f"commit_edges: word {j} AC{antenna} differs outside every block")
    return late_all, [f"{fields[j][1]:01x}{fields[j][0]:01x}" for j in range(word_count)]


BUILDERS = {"workload": case_workload, "errors": case_errors, "commit": case_commit,
            "limited_lane": case_limited_lane, "exact_limits": case_exact_limits,
            "window_edges": case_window_edges, "commit_edges": case_commit_edges}


def check_timing(name, schedule, ops):
    """Keep the vectors free of the 15 kHz latency and of the crossing latencies."""
    if name == "window_edges":
        return None
    worst = None
    for part, first, last in schedule.packets:
        margin = window_margin(part, first, last + 300, L15_CHECK)
        worst = margin if worst is None else min(worst, margin)
        if margin < WINDOW_MARGIN:
            raise RuntimeError(f"{name}: packet at {first} to {last} is {margin} cycles from a window edge")
    for op in ops:
        if op.cycle is PRE_FRAME or op.address != ADDRESS_CONTROL or op.op not in (OP_WRITE, OP_COMMIT_AT_START):
            continue
        for part, symbol, l15 in itertools.product((PART_30, PART_15), range(1, 8), L15_CHECK):
            distance = abs(transform_start(part, symbol, l15) - op.cycle)
            # a commit against one transform start must still keep clear of the other part's
            if op.op == OP_COMMIT_AT_START:
                if distance == 0 or l15 != DEFAULT_L15:
                    continue
                if distance < 200:
                    raise RuntimeError(f"{name}: commit at {op.cycle} is {distance} cycles from another start")
            elif distance < COMMIT_MARGIN:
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
    if name == "window_edges":
        check_window_edges(schedule, result)
    extra = None
    if name == "commit_edges":
        late_all, blocks = commit_blocks(model, schedule, ops, word_count, result)
        extra = {"alternative.hex": [f"{word:016x}" for word in late_all.words], "blocks.hex": blocks}
    if not any(result.limited) and any(model.run(schedule.beats, ops, word_count + STATUS_TAIL).limited):
        raise RuntimeError(f"{name}: a word limited by the combiner leaves before STATUS is read")
    last_runtime = max([op.cycle for op in ops if op.cycle is not PRE_FRAME] + [0])
    last_cycle = max(word_cycle(word_count - 1) + 2 * 9, schedule.beats[-1].cycle + 1000, last_runtime + 3000)
    write_case(os.path.join(output_root, name), schedule.beats, ops, result.words, result.counters,
               hb1_taps, last_cycle, result.limited, extra, STROBE_DELAYS.get(name))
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
    alternative = read_words(os.path.join(folder, name), "alternative.hex")
    if alternative is not None:
        commits = sum(1 for op in ops if op.op == OP_COMMIT_AT_START)
        late = SliceModel(hb1_taps=meta["hb1_taps"]).run(beats, ops, meta["words"], late_commits=range(commits))
        if late.words != alternative:
            print(f"{name}: alternative.hex differs from the model with every commit late")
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
