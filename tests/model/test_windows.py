import os

import numpy as np
import pytest

import gen_vectors
from case_files import read_case, read_words
from fhc_model import (OP_COMMIT_AT_START, PART_15, PART_30, SliceModel, drain_start, transform_start)
from fhc_packets import Prb, Section, build_packet, to_beats
from gen_vectors import EAXC_IDS, prb_end_beat
from test_slice import config

CASES_DIR = os.path.join(os.path.dirname(__file__), "..", "cases")


def section_packet(part, antenna, symbol, start, count, seed=1):
    rng = np.random.default_rng(seed)
    prbs = [Prb(4, [int(v) for v in rng.integers(-256, 256, 24)]) for _ in range(count)]
    entry = antenna + (0 if part == PART_30 else 2)
    return build_packet(EAXC_IDS[entry], part, symbol, [Section(start, prbs, 1)])


def outcome(message, first_edge):
    """Packet result with beat 0 taken at first_edge and the rest on consecutive edges."""
    beats = to_beats(message, first_edge - 1)
    result = SliceModel().run(beats, config(), 0)
    packet = result.packets[0]
    return [(w.symbol, w.start, len(w.prbs)) for w in packet.writes], packet.early, packet.late


@pytest.mark.parametrize("part,symbol", [(PART_30, 2), (PART_15, 1)])
def test_prbs_after_the_transform_start_are_not_written(part, symbol):
    close = transform_start(part, symbol)
    message = section_packet(part, 0, symbol, 0, 20)
    for last_written in (0, 7, 19):
        first_edge = close - 1 - prb_end_beat(last_written)
        assert outcome(message, first_edge) == ([(symbol, 0, last_written + 1)], 0, 1 if last_written < 19 else 0)

        # one edge later that PRB ends on the transform start itself
        assert outcome(message, first_edge + 1) == ([(symbol, 0, last_written)], 0, 1)


def test_section_judged_by_the_edge_of_its_header():
    # the header is in beat 1, and the window includes the edge of the opening
    opening = drain_start(PART_30, 1)
    message = section_packet(PART_30, 1, 3, 4, 2)
    assert outcome(message, opening - 1) == ([(3, 4, 2)], 0, 0)
    assert outcome(message, opening - 2) == ([], 1, 0)

    # and excludes the edge of the transform start
    close = transform_start(PART_30, 3)
    assert outcome(message, close - 2) == ([(3, 4, 0)], 0, 1)
    assert outcome(message, close - 1) == ([], 0, 1)


def test_late_prb_counts_once_per_section():
    close = transform_start(PART_30, 1)
    sections = [Section(5 + i, [Prb(3, [1] * 24)], i + 1) for i in range(3)]
    message = build_packet(EAXC_IDS[0], PART_30, 1, sections)
    writes, early, late = outcome(message, close - 1 - prb_end_beat(0))
    assert writes == [(1, 5, 1), (1, 6, 0)]
    assert (early, late) == (0, 2)


def test_beat_offered_at_a_cycle_is_taken_at_the_next_edge():
    close = transform_start(PART_30, 1)
    message = section_packet(PART_30, 0, 1, 0, 1)
    beats = to_beats(message, close - 1 - prb_end_beat(0))
    assert SliceModel().run(beats, config(), 0).counters["late"] == 1
    beats = to_beats(message, close - 2 - prb_end_beat(0))
    assert SliceModel().run(beats, config(), 0).counters["late"] == 0


def test_commit_edges_case_has_both_outcomes():
    folder = os.path.join(CASES_DIR, "commit_edges")
    meta, beats, ops, words = read_case(folder)
    placed = [op for op in ops if op.op == OP_COMMIT_AT_START]
    assert len(placed) == len(gen_vectors.COMMIT_EDGES)
    model = SliceModel(hb1_taps=meta["hb1_taps"])
    early = model.run(beats, ops, meta["words"])
    late = model.run(beats, ops, meta["words"], late_commits=range(len(placed)))
    assert early.words == words
    assert late.words == read_words(folder, "alternative.hex")
    for index, ((part, symbol, _, _, _), op) in enumerate(zip(gen_vectors.COMMIT_EDGES, placed)):
        assert op.cycle == transform_start(part, symbol)
        alone = model.run(beats, ops, meta["words"], late_commits=(index,))
        scale = "scale30" if part == PART_30 else "scale15"
        assert getattr(early.configs[part][symbol], scale) != getattr(alone.configs[part][symbol], scale)
        assert early.configs[part][symbol + 1] == alone.configs[part][symbol + 1]

    # symbol 0 keeps the set of the alignment, though a commit lands before its first sample
    for part in (PART_30, PART_15):
        assert early.configs[part][0].start == late.configs[part][0].start
        assert early.configs[part][0].start != early.configs[part][1].start
    assert early.configs[PART_15][0].nco_shift != early.configs[PART_15][1].nco_shift

    blocks = read_words(folder, "blocks.hex")
    assert {block & 0xF for block in blocks} == {0, 1, 3}
    assert {block >> 4 for block in blocks} == {0, 2, 4}


def test_window_edges_case_marks_its_decisive_beats():
    meta, beats, _, _ = read_case(os.path.join(CASES_DIR, "window_edges"))
    assert sum(beat.timed for beat in beats) == 14
    assert (meta["early"], meta["late"]) == (3, 5)
