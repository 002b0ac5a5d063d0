import numpy as np

from fhc_model import (PART_15, PART_30, SliceModel, cyclic_prefix, fast_edge, part_word, symbol_word,
                       word_cycle)
from fhc_packets import Prb, Section, build_packet, to_beats
from gen_vectors import EAXC_IDS, pre_frame_ops


def config(scale30=0x3FF, scale15=0x1FF, nco=(0, 0), start=0, inc_normal=0, inc_long=0):
    values = {0x010 + 4 * e: EAXC_IDS[e] | 0x10000 for e in range(4)}
    values.update({0x020: scale30, 0x024: scale15, 0x030: nco[0] & 0x7FF, 0x034: nco[1] & 0x7FF})
    for rotation in range(4):
        values[0x080 + 16 * rotation] = start
        values[0x084 + 16 * rotation] = inc_normal
        values[0x088 + 16 * rotation] = inc_long
    return pre_frame_ops(values)


def field(words, antenna, lane):
    values = (np.array(words, dtype=object) >> (30 * antenna + 15 * lane)) & 0x7FFF
    values = np.array(values, dtype=np.int64)
    return np.where(values >= 0x4000, values - 0x8000, values)


def test_empty_slice_marks():
    count = symbol_word(16) + 5
    result = SliceModel().run([], config(), count)
    marks = {}
    for k in range(17):
        marks[symbol_word(k)] = 1 | (2 if k % 2 == 0 else 0) | (4 if k % 14 == 0 else 0) | (8 if k == 0 else 0)
    assert symbol_word(1) == 1112 and symbol_word(14) == 15360
    for j, word in enumerate(result.words):
        assert word == marks.get(j, 0) << 60
    assert result.counters == {"malformed": 0, "eaxc": 0, "early": 0, "late": 0}


def tone_packet(part, antenna, symbol, subcarrier, mantissa, exponent):
    prb, offset = divmod(subcarrier, 12)
    mantissas = [0] * 24
    mantissas[2 * offset] = mantissa
    entry = antenna + (0 if part == PART_30 else 2)
    return build_packet(EAXC_IDS[entry], part, symbol, [Section(prb, [Prb(exponent, mantissas)])])


def test_tones_through_both_parts():
    start, inc_normal = 0x1234, 0x2345
    shift = 100
    ops = config(scale30=0x000, scale15=0x000, nco=(0, shift), start=start, inc_normal=inc_normal)
    beats = to_beats(tone_packet(PART_30, 0, 1, 300, 100, 6), 2000)
    beats += to_beats(tone_packet(PART_15, 1, 1, 200, 100, 6), beats[-1].cycle + 1)
    count = symbol_word(4)
    words = SliceModel().run(beats, ops, count).words
    phase = 2 * np.pi * ((start + inc_normal) & 0xFFFF) / 65536

    first = symbol_word(1)
    u = np.arange(symbol_word(2) - first)
    expected = 3200 * np.exp(2j * np.pi * (300 - 228) * (u - cyclic_prefix(PART_30, 1)) / 1024 + 1j * phase)
    got = field(words, 0, 0)[first:symbol_word(2)] + 1j * field(words, 0, 1)[first:symbol_word(2)]
    assert np.max(np.abs(got - expected)) < 4
    assert not field(words, 0, 0)[:first].any() and not field(words, 0, 0)[symbol_word(2):].any()

    first = part_word(PART_15, 1)
    u = np.arange(part_word(PART_15, 2) - first)
    frequency = (200 - 150) + shift
    expected = 3200 * np.exp(2j * np.pi * frequency * (u - 144) / 2048 + 1j * phase)
    got = field(words, 1, 0)[first:first + len(u)] + 1j * field(words, 1, 1)[first:first + len(u)]
    settled = slice(40, len(u) - 40)
    assert np.max(np.abs(got[settled] - expected[settled])) < 6
    assert np.max(np.abs(field(words, 1, 0)[:first - 40])) == 0


def test_part_alignment_against_air_time():
    # the first 30 kHz sample of symbol 1 leaves at T_1 + 576
    assert word_cycle(symbol_word(1)) == 10008 + 576
    assert fast_edge(word_cycle(0)) == 2308
    assert part_word(PART_15, 1) == symbol_word(2)
