import numpy as np
import pytest

from fhc_model import PRE_FRAME, ApbOp, Config, ReceiveWindow, SliceModel, symbol_instant
from fhc_packets import (PART_15, PART_30, Prb, Section, build_packet, parse_packet, split_packets,
                         to_beats)

EAXC = {0x1100: (0, PART_30), 0x1101: (1, PART_30), 0x2100: (0, PART_15)}


def lookup(eaxc):
    return EAXC.get(eaxc)


def always_open(part, symbol, time):
    return "open", symbol


def random_sections(rng, spans):
    sections = []
    for index, (start, count) in enumerate(spans):
        prbs = [Prb(int(rng.integers(0, 16)), [int(v) for v in rng.integers(-256, 256, 24)], int(rng.integers(0, 16)))
                for _ in range(count)]
        sections.append(Section(start, prbs, section_id=index + 7))
    return sections


def parse(message, edit=None):
    beats = to_beats(message, 100, filler=0x5A5A5A5A5A5A5A5A)
    if edit is not None:
        edit(beats)
    return parse_packet(beats, [beat.cycle for beat in beats], lookup, always_open)


@pytest.mark.parametrize("part,symbol,spans", [(PART_30, 17, [(0, 13), (13, 1), (14, 24)]),
                                               (PART_30, 279, [(5, 3)]),
                                               (PART_15, 139, [(0, 25)]),
                                               (PART_15, 3, [(24, 1), (0, 2)])])
def test_round_trip(part, symbol, spans):
    rng = np.random.default_rng(symbol)
    sections = random_sections(rng, spans)
    eaxc = 0x1101 if part == PART_30 else 0x2100
    message = build_packet(eaxc, part, symbol, sections, sequence=77, frame=3)
    beats = to_beats(message, 100, filler=0xFFFFFFFFFFFFFFFF)
    assert all(beat.keep == 0xFF for beat in beats[:-1])
    assert beats[-1].keep == (1 << (len(message) % 8 or 8)) - 1
    assert [beat.last for beat in beats] == [False] * (len(beats) - 1) + [True]
    assert int.from_bytes(message[2:4], "big") == len(message) - 4
    result = parse(message)
    assert result.outcome == "ok"
    assert [(w.symbol, w.start, w.antenna, w.part) for w in result.writes] == \
        [(symbol, s.start, EAXC[eaxc][0], part) for s in sections]
    for write, section in zip(result.writes, sections):
        assert [(p.exponent, p.mantissas) for p in write.prbs] == [(p.exponent, p.mantissas) for p in section.prbs]


def test_mantissa_packing():
    prb = Prb(5, [-256, 255] + [0] * 22, comp_upper=0xA)
    message = build_packet(0x1100, PART_30, 0, [Section(0, [prb])])
    assert message[16] == 0xA5
    assert message[17:20] == bytes([0x80, 0x3F, 0xC0])


def keep(index, value):
    def edit(beats):
        beats[index].keep = value
    return edit


def cut(index):
    def edit(beats):
        del beats[index + 1:]
        beats[index].last = True
    return edit


def two_prbs(start=0):
    return random_sections(np.random.default_rng(start), [(start, 2)])


BAD_PACKETS = {
    "revision": (dict(header_override={0: 0x20}), None, "malformed", 0),
    "concatenation": (dict(header_override={0: 0x11}), None, "malformed", 0),
    "message type": (dict(header_override={1: 0x02}), None, "malformed", 0),
    "direction": (dict(header_override={8: 0x10}), None, "malformed", 0),
    "payload version": (dict(header_override={8: 0xA0}), None, "malformed", 0),
    "filter index": (dict(header_override={8: 0x91}), None, "malformed", 0),
    "unknown eaxc": (dict(header_override={5: 0x07}), None, "eaxc", 0),
    "payload size short": (dict(payload_size=60), None, "malformed", 1),
    "trailing bytes": (dict(trailer=bytes(8)), None, "malformed", 2),
    "ends early": (dict(), cut(7), "malformed", 1),
    "keep mid packet": (dict(), keep(3, 0xFE), "malformed", 0),
    "keep last gap": (dict(), keep(8, 0x05), "malformed", 1),
    "keep last zero": (dict(), keep(8, 0x00), "malformed", 1),
}


@pytest.mark.parametrize("name", sorted(BAD_PACKETS))
def test_bad_packet(name):
    options, edit, outcome, written = BAD_PACKETS[name]
    message = build_packet(0x1100, PART_30, 5, two_prbs(), **options)
    result = parse(message, edit)
    assert result.outcome == outcome
    assert sum(len(w.prbs) for w in result.writes) == written


@pytest.mark.parametrize("section,written", [(Section(30, [], num_field=9), 0),
                                             (Section(1, [], num_field=0), 0),
                                             (Section(0, [], rb=1), 0),
                                             (Section(0, [], sym_inc=1), 0)])
def test_bad_section_after_good(section, written):
    first = two_prbs()[0]
    message = build_packet(0x1100, PART_30, 5, [first, section])
    result = parse(message)
    assert result.outcome == "malformed"
    assert [len(w.prbs) for w in result.writes] == [2]


def test_packet_without_sections():
    assert parse(build_packet(0x1100, PART_30, 5, [])).outcome == "malformed"


def test_symbol_fields():
    message = bytearray(build_packet(0x1100, PART_30, 5, two_prbs()))
    message[11] = (message[11] & 0xC0) | 14
    assert parse(bytes(message)).outcome == "malformed"
    message = bytearray(build_packet(0x2100, PART_15, 5, two_prbs()))
    message[11] |= 0x40
    assert parse(bytes(message)).outcome == "malformed"


def beats_for(messages, cycle):
    beats = []
    for message in messages:
        beats += to_beats(message, cycle)
        cycle = beats[-1].cycle + 1
    return beats


def test_drop_counters_through_slice():
    config = {0x010: 0x11100, 0x014: 0x11101, 0x018: 0x12100, 0x01C: 0x02101}
    ops = [ApbOp(PRE_FRAME, 1, address, value) for address, value in config.items()]
    ops.append(ApbOp(PRE_FRAME, 1, 0x004, 1))
    messages = [
        build_packet(0x1100, PART_30, 1, two_prbs()),
        build_packet(0x1100, PART_30, 1, two_prbs(), header_override={0: 0x11}),
        build_packet(0x2101, PART_15, 1, two_prbs()),
        build_packet(0x4444, PART_15, 1, two_prbs()),
        build_packet(0x1101, PART_30, 3, two_prbs() + two_prbs(4)),
        build_packet(0x1101, PART_30, 0, two_prbs()),
        build_packet(0x2100, PART_15, 73, two_prbs()),
        build_packet(0x2100, PART_15, 70, two_prbs() + [Section(20, [], num_field=6)]),
    ]
    result = SliceModel().run(beats_for(messages, 2000), ops, 0)
    assert result.counters == {"malformed": 2, "eaxc": 2, "early": 3, "late": 2}


def test_receive_window():
    window = ReceiveWindow(440)
    assert window.open_symbols(PART_30, 100) == [1]
    assert window.open_symbols(PART_30, 572) == [1, 2]
    assert window.open_symbols(PART_30, 7579) == [1, 2]
    assert window.open_symbols(PART_30, 7580) == [2]
    assert window.open_symbols(PART_30, symbol_instant(1) + 572) == [2, 3]
    assert window.open_symbols(PART_15, 135) == [1]
    assert window.open_symbols(PART_15, 136) == [1, 2]
    assert window.open_symbols(PART_15, symbol_instant(2) + 136 - 3000) == [2]
    assert window.classify(PART_30, 142, 3000) == ("early", None)
    assert window.classify(PART_30, 143, 3000) == ("late", None)
    assert window.classify(PART_15, 72, 3000) == ("early", None)
    assert window.classify(PART_15, 73, 3000) == ("late", None)
    frame = 2764800
    assert window.classify(PART_30, 1, frame + 3000) == ("open", 281)
    assert Config().lookup(0) is None
