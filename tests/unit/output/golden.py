#!/usr/bin/env python3
"""Bit-exact reference of the output chain and vector writer for the output unit tests.

Usage: golden.py <test> <directory> [options]; see the functions named test_<name> below.
"""
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import hb_coeffs  # noqa: E402

SYM30_NORMAL = 9864
SYM30_LONG = 10008
EGRESS_DELAY = 576
DRAIN30_LEAD = 4
XFORM_LEAD = 3000
HB2_TAPS = 11


def drain15_lead(hb1_taps):
    return 9 * hb1_taps + 60


def nco_lead(hb1_taps):
    return 14


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


# CORDIC
ANGLES = [round(2 ** 18 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16)]


def cordic(phase):
    quadrant = (phase >> 14) & 3
    z = (phase % 16384) * 4
    x = 19898
    y = 0
    for i in range(16):
        d = 1 if z >= 0 else -1
        x, y = x - d * (y >> i), y + d * (x >> i)
        z = z - d * ANGLES[i]
    if quadrant == 0:
        c, s = x, y
    elif quadrant == 1:
        c, s = -y, x
    elif quadrant == 2:
        c, s = -x, -y
    else:
        c, s = y, -x
    return max(-32767, min(32767, c)), max(-32767, min(32767, s))


def rotate(sample_i, sample_q, c, s):
    out_i = (sample_i * c - sample_q * s + (1 << 14)) >> 15
    out_q = (sample_i * s + sample_q * c + (1 << 14)) >> 15
    return saturate(out_i, 16), saturate(out_q, 16)


# NCO table
def sine_entry(index):
    return 32767 if index == 512 else int(round(32767 * math.sin(2 * math.pi * index / 2048)))


def nco_sine(theta):
    theta %= 2048
    quadrant = theta >> 9
    r = theta & 511
    if quadrant == 0:
        return sine_entry(r)
    if quadrant == 1:
        return sine_entry(512 - r)
    if quadrant == 2:
        return -sine_entry(r)
    return -sine_entry(512 - r)


def nco_phasor(theta):
    return nco_sine(theta + 512), nco_sine(theta)


def combine(part30, part15):
    return saturate((part30 + part15 + 1) >> 1, 15)


def hex_word(value, digits):
    return format(value & ((1 << (4 * digits)) - 1), f"0{digits}x")


def pack_lanes(lanes):
    word = 0
    for index, value in enumerate(lanes):
        word |= (value & 0xFFFF) << (16 * index)
    return word


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def random_sample(rng):
    pick = rng.random()
    if pick < 0.05:
        return rng.choice([-32768, 32767, -32767])
    if pick < 0.5:
        return rng.randint(-32768, 32767)
    return rng.randint(-6000, 6000)


# unit test vectors
def test_cordic(directory):
    lines = []
    for phase in range(65536):
        c, s = cordic(phase)
        lines.append(hex_word(phase, 4) + hex_word(c, 4) + hex_word(s, 4))
    write_lines(os.path.join(directory, "cordic.hex"), lines)


def test_halfband(directory, taps, inputs=300, seed=1):
    rng = random.Random(seed + taps)
    lanes = [[random_sample(rng) for _ in range(inputs)] for _ in range(4)]
    outputs = [hb_coeffs.interpolate(lane, taps) for lane in lanes]
    stimulus = [hex_word(pack_lanes([lanes[l][n] for l in range(4)]), 16) for n in range(inputs)]
    expect = [hex_word(pack_lanes([outputs[l][m] for l in range(4)]), 16) for m in range(2 * inputs)]
    write_lines(os.path.join(directory, "hb_in.hex"), stimulus)
    write_lines(os.path.join(directory, "hb_out.hex"), expect)


def test_combiner(directory, count=4000, seed=3):
    rng = random.Random(seed)
    stimulus = []
    expect = []
    for _ in range(count):
        part30 = [random_sample(rng) for _ in range(4)]
        part15 = [random_sample(rng) for _ in range(4)]
        marks = rng.randint(0, 15)
        fields = [combine(part30[l], part15[l]) for l in range(4)]
        word = marks << 60
        for index, value in enumerate(fields):
            word |= (value & 0x7FFF) << (15 * index)
        stimulus.append(hex_word(marks, 1) + hex_word(pack_lanes(part30), 16) + hex_word(pack_lanes(part15), 16))
        expect.append(hex_word(word, 16))
    write_lines(os.path.join(directory, "comb_in.hex"), stimulus)
    write_lines(os.path.join(directory, "comb_out.hex"), expect)


def test_nco(directory, ticks=4600, seed=5):
    """Word ticks with restarts, shift snapshots and a full sweep of the table.

    The datapath loads its first set before tick 0. The setting changes again at tick 2290, before the
    first transform start at tick 2350, and the restart at tick 2300 must still use the first set."""
    rng = random.Random(seed)
    records = []
    live = 1 | ((2048 - 3) << 11)
    pending = None
    active = [0, 0]
    theta = [0, 0]
    for tick in range(ticks):
        alignment_load = tick == 0
        restart = tick in (0, 2300) or (tick > 2300 and rng.random() < 0.02)
        long_symbol = rng.random() < 0.5
        xform = tick == 2350 or (tick > 2350 and rng.random() < 0.01)
        if tick == 2290 or (tick > 2300 and rng.random() < 0.03):
            live = rng.randint(0, 2047) | (rng.randint(0, 2047) << 11)
        if xform or alignment_load:
            pending = live
        shift_word = pending
        shifts = [signed11(shift_word & 0x7FF), signed11(shift_word >> 11)]
        p = 160 if long_symbol else 144
        for ac in range(2):
            if restart:
                active[ac] = shifts[ac]
                theta[ac] = (-active[ac] * p) % 2048
            else:
                theta[ac] = (theta[ac] + active[ac]) % 2048
        sample = [random_sample(rng) for _ in range(4)]
        mixed = []
        for ac in range(2):
            c, s = nco_phasor(theta[ac])
            mixed.extend(rotate(sample[2 * ac], sample[2 * ac + 1], c, s))
        flags = int(restart) | (int(long_symbol) << 1) | (int(xform) << 2) | (int(alignment_load) << 3)
        records.append(hex_word(flags, 1) + hex_word(live, 6) + hex_word(pack_lanes(sample), 16)
                       + hex_word(pack_lanes(mixed), 16))
    write_lines(os.path.join(directory, "nco.hex"), records)


def signed11(value):
    value &= 0x7FF
    return value - 0x800 if value & 0x400 else value


# symbol timing
def symbol_instants(count):
    instants = [0]
    for k in range(count):
        instants.append(instants[-1] + (SYM30_LONG if k % 14 == 0 else SYM30_NORMAL))
    return instants


class ConfigSchedule:
    """Configuration changes at quarter cycles; the value at a cycle is the last change at or before it."""

    def __init__(self, changes):
        self.changes = sorted(changes, key=lambda change: change[0])

    def at(self, cycle):
        current = self.changes[0][1]
        for when, config in self.changes:
            if when <= cycle:
                current = config
        return current


def random_config(rng):
    return {
        "start": [rng.randint(0, 65535) for _ in range(4)],
        "inc_normal": [rng.randint(0, 65535) for _ in range(4)],
        "inc_long": [rng.randint(0, 65535) for _ in range(4)],
        "nco_shift": [rng.randint(-1024, 1023) for _ in range(2)],
    }


def config_line(cycle, config):
    shift = (config["nco_shift"][0] & 0x7FF) | ((config["nco_shift"][1] & 0x7FF) << 11)
    text = hex_word(cycle, 8) + hex_word(shift, 6)
    for key in ("start", "inc_normal", "inc_long"):
        text += hex_word(pack_lanes(config[key]), 16)
    return text


def symbol_phases(count, subframe, half, xform_cycle, alignment_load, schedule, offset):
    """Phase of every symbol of a part for its two rotation sets (offset 0 for 30 kHz, 2 for 15 kHz).

    Symbol 0 has no transform start and takes START of the set loaded at the alignment."""
    phases = [[schedule.at(alignment_load)["start"][offset + ac] for ac in range(2)]]
    for index in range(1, count):
        config = schedule.at(xform_cycle(index))
        long_symbol = index % half == 0
        current = []
        for ac in range(2):
            start = config["start"][offset + ac]
            step = config["inc_long" if long_symbol else "inc_normal"][offset + ac]
            if index % subframe == 0:
                current.append(start)
            else:
                current.append((phases[-1][ac] + step) % 65536)
        phases.append(current)
    return phases


def test_chain(directory, hb1_taps, symbols30=30, seed=7, alignment_load=30):
    rng = random.Random(seed)
    l15 = drain15_lead(hb1_taps)
    lead = nco_lead(hb1_taps)
    instants = symbol_instants(symbols30 + 2)
    words = instants[symbols30] // 9
    symbols15 = symbols30 // 2

    def xform30(k):
        return instants[k] + 572 - XFORM_LEAD

    def xform15(m):
        return instants[2 * m] + EGRESS_DELAY - l15 - XFORM_LEAD

    # configuration: one set from reset, the set loaded at the alignment, two commits before the first
    # transform start, then changes next to transform starts
    changes = [(0, random_config(rng)), (alignment_load, random_config(rng))]
    for cycle in (60, 200, xform30(3) + 1, xform15(2) - 1, xform30(9), xform15(5) + 1, xform30(15) - 1,
                  xform15(8), xform30(22) + 2, xform15(11) - 2, xform30(28) - 1):
        changes.append((cycle, random_config(rng)))
    changes.sort(key=lambda change: change[0])
    schedule = ConfigSchedule(changes)

    # drain streams; symbol 0 of each part holds no transform result
    samples30 = []
    first30 = []
    starts30 = {instants[k] // 9: k for k in range(symbols30 + 2)}
    symbol_of_word = []
    current = 0
    for j in range(words + 8):
        if j in starts30:
            current = starts30[j]
        symbol_of_word.append(current)
        first30.append(j in starts30)
        if current == 0:
            samples30.append([0, 0, 0, 0])
        else:
            samples30.append([random_sample(rng) for _ in range(4)])
    samples15 = []
    first15 = []
    starts15 = {instants[2 * m] // 36: m for m in range(symbols15 + 1)}
    symbol_of_sample = []
    current = 0
    count15 = words // 4 + hb1_taps + 16
    for n in range(count15):
        if n in starts15:
            current = starts15[n]
        symbol_of_sample.append(current)
        first15.append(n in starts15)
        if current == 0:
            samples15.append([0, 0, 0, 0])
        else:
            samples15.append([random_sample(rng) for _ in range(4)])

    # phasors
    phases30 = symbol_phases(symbols30 + 2, 28, 14, xform30, alignment_load, schedule, 0)
    phases15 = symbol_phases(symbols15 + 1, 14, 7, xform15, alignment_load, schedule, 2)
    phasors30 = [[cordic(p) for p in pair] for pair in phases30]
    phasors15 = [[cordic(p) for p in pair] for pair in phases15]
    phasors30[0] = [(0, 0), (0, 0)]
    phasors15[0] = [(0, 0), (0, 0)]

    # 30 kHz rotation
    rotated30 = []
    for j in range(words):
        k = symbol_of_word[j]
        lanes = []
        for ac in range(2):
            c, s = phasors30[k][ac]
            lanes.extend(rotate(samples30[j][2 * ac], samples30[j][2 * ac + 1], c, s))
        rotated30.append(lanes)

    # 15 kHz rotation and interpolation
    rotated15 = []
    for n in range(count15):
        m = symbol_of_sample[n]
        lanes = []
        for ac in range(2):
            c, s = phasors15[m][ac]
            lanes.extend(rotate(samples15[n][2 * ac], samples15[n][2 * ac + 1], c, s))
        rotated15.append(lanes)
    interpolated = []
    for lane in range(4):
        stream = [rotated15[n][lane] for n in range(count15)]
        interpolated.append(hb_coeffs.interpolate(hb_coeffs.interpolate(stream, hb1_taps), HB2_TAPS))
    delay = hb1_taps - 1 + 5

    # NCO, combiner and marks
    starts15_words = sorted((instants[2 * m] // 9, m) for m in range(symbols15 + 1))
    expect = []
    marks = []
    for j in range(words):
        m = max(m for start, m in starts15_words if start <= j)
        u = j - instants[2 * m] // 9
        p = 160 if m % 7 == 0 else 144
        shift_cycle = xform15(m) if m > 0 else alignment_load
        shifts = schedule.at(shift_cycle)["nco_shift"]
        mixed = []
        for ac in range(2):
            c, s = nco_phasor(shifts[ac] * (u - p))
            mixed.extend(rotate(interpolated[2 * ac][j + delay], interpolated[2 * ac + 1][j + delay], c, s))
        k = symbol_of_word[j]
        mark = 0
        if first30[j]:
            mark |= 1
            if k % 14 == 0:
                mark |= 4
            if k % 280 == 0:
                mark |= 8
        if any(start == j for start, _ in starts15_words):
            mark |= 2
        word = mark << 60
        for index in range(4):
            word |= (combine(rotated30[j][index], mixed[index]) & 0x7FFF) << (15 * index)
        expect.append(hex_word(word, 16))
        marks.append(hex_word(mark, 1))

    # quarter-rate events: cycle, flags (xform30, xform15, nco_start, nco_long), symbols
    events = []
    for k in range(1, symbols30 + 2):
        events.append((xform30(k), 1, k, 0))
    for m in range(0, symbols15 + 1):
        if m > 0:
            events.append((xform15(m), 2, 0, m))
        events.append((instants[2 * m] + EGRESS_DELAY - lead, 4 | (8 if m % 7 == 0 else 0), 0, 0))
    events.sort()
    event_lines = [hex_word(c, 8) + hex_word(f, 1) + hex_word(s30, 3) + hex_word(s15, 2) for c, f, s30, s15 in events]

    def stream_lines(samples, firsts):
        return [hex_word(int(first), 1) + hex_word(pack_lanes(lanes), 16) for lanes, first in zip(samples, firsts)]

    write_lines(os.path.join(directory, "d30.hex"), stream_lines(samples30, first30))
    write_lines(os.path.join(directory, "d15.hex"), stream_lines(samples15, first15))
    write_lines(os.path.join(directory, "events.hex"), event_lines)
    write_lines(os.path.join(directory, "config.hex"), [config_line(c, cfg) for c, cfg in changes])
    write_lines(os.path.join(directory, "marks.hex"), marks)
    write_lines(os.path.join(directory, "expect.hex"), expect)
    write_lines(os.path.join(directory, "chain.hex"), [hex_word(v, 8) for v in
                                                       (words, len(samples30), len(samples15), len(events),
                                                        len(changes), l15, alignment_load)])


def main():
    test = sys.argv[1]
    directory = sys.argv[2]
    os.makedirs(directory, exist_ok=True)
    if test == "cordic":
        test_cordic(directory)
    elif test == "halfband":
        test_halfband(directory, int(sys.argv[3]))
    elif test == "nco":
        test_nco(directory)
    elif test == "combiner":
        test_combiner(directory)
    elif test == "chain":
        test_chain(directory, int(sys.argv[3]))
    else:
        raise SystemExit(f"unknown test {test}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
