import filecmp
import os

import pytest

import gen_vectors
from case_files import read_case
from fhc_model import PART_15, PART_30, SliceModel

CASES_DIR = os.path.join(os.path.dirname(__file__), "..", "cases")


@pytest.mark.parametrize("name", gen_vectors.CASES)
def test_case_files_match_model(name):
    meta, beats, apb_ops, words = read_case(os.path.join(CASES_DIR, name))
    assert (meta["beats"], meta["apb"], meta["words"]) == (len(beats), len(apb_ops), len(words))
    result = SliceModel(hb1_taps=meta["hb1_taps"]).run(beats, apb_ops, meta["words"])
    assert result.words == words
    assert result.counters == {key: meta[key] for key in ("malformed", "eaxc", "early", "late")}
    assert meta["last_cycle"] > 576 + 9 * (meta["words"] - 1)


@pytest.mark.parametrize("name", gen_vectors.CASES)
def test_generator_is_deterministic(name, tmp_path):
    meta = read_case(os.path.join(CASES_DIR, name))[0]
    gen_vectors.generate(name, meta["hb1_taps"], str(tmp_path))
    written = sorted(os.listdir(tmp_path / name))
    assert written == sorted(os.listdir(os.path.join(CASES_DIR, name)))
    for file_name in written:
        assert filecmp.cmp(tmp_path / name / file_name, os.path.join(CASES_DIR, name, file_name), shallow=False)


def test_commit_takes_effect_per_symbol():
    meta, beats, apb_ops, words = read_case(os.path.join(CASES_DIR, "commit"))
    result = SliceModel().run(beats, apb_ops, meta["words"])
    scales30 = [result.configs[PART_30][k].scale30 for k in range(5)]
    scales15 = [result.configs[PART_15][m].scale15 for m in range(3)]
    assert scales30 == [0x155, 0x155, 0x155, 0x2AB, 0x2AB]
    assert scales15 == [0x155, 0x155, 0x1D5]
    assert len({result.configs[PART_15][m].nco_shift[0] for m in range(3)}) == 2

    pre_frame = [op for op in apb_ops if op.cycle is None]
    unchanged = SliceModel().run(beats, pre_frame, meta["words"])
    old = unchanged.part_samples[PART_30][0][0]
    new = result.part_samples[PART_30][0][0]
    assert (old[:3304] == new[:3304]).all()
    assert (old[3304:4400] != new[3304:4400]).mean() > 0.9

    # 15 kHz symbol 2 reaches back 35 words through the filters
    old = unchanged.part_samples[PART_15][0][0]
    new = result.part_samples[PART_15][0][0]
    assert (old[:4365] == new[:4365]).all()
    assert (old[4365:4400] != new[4365:4400]).any()
    assert (old[4400:] != new[4400:]).mean() > 0.9
