import numpy as np
import pytest

import fhc_dsp as dsp

# Sums of both parts around each limit, with the halved value and whether it is limited
LIMIT_SUMS = (
    (32765, 16383, False),
    (32766, 16383, False),
    (32767, 16384, True),
    (32768, 16384, True),
    (-32768, -16384, False),
    (-32769, -16384, False),
    (-32770, -16385, True),
    (-32771, -16385, True),
)


def split(total):
    """Two 16-bit parts with the given sum, the 30 kHz part as large as it goes."""
    part_30 = max(-32768, min(32767, total))
    return part_30, total - part_30


@pytest.mark.parametrize("antenna", (0, 1))
@pytest.mark.parametrize("lane", (0, 1))
def test_limit_flags_at_the_limits(antenna, lane):
    count = len(LIMIT_SUMS)
    samples_30 = [[np.zeros(count, dtype=np.int64) for _ in range(2)] for _ in range(2)]
    samples_15 = [[np.zeros(count, dtype=np.int64) for _ in range(2)] for _ in range(2)]
    assert [(total + 1) >> 1 for total, _, _ in LIMIT_SUMS] == [halved for _, halved, _ in LIMIT_SUMS]
    for word, (total, _, _) in enumerate(LIMIT_SUMS):
        samples_30[antenna][lane][word], samples_15[antenna][lane][word] = split(total)

    flags = dsp.limit_flags(samples_30, samples_15)
    expected = [(1 << (2 * antenna + lane)) if limited else 0 for _, _, limited in LIMIT_SUMS]
    assert flags.tolist() == expected

    combined = dsp.combine(samples_30[antenna][lane], samples_15[antenna][lane])
    assert combined.tolist() == [max(-16384, min(16383, halved)) for _, halved, _ in LIMIT_SUMS]


def test_limit_flags_per_lane():
    samples_30 = [[np.full(4, 32767, dtype=np.int64) for _ in range(2)] for _ in range(2)]
    samples_15 = [[np.zeros(4, dtype=np.int64) for _ in range(2)] for _ in range(2)]
    for word in range(4):
        for bit in range(4):
            if bit != word:
                samples_30[bit // 2][bit % 2][word] = 0
    assert dsp.limit_flags(samples_30, samples_15).tolist() == [1, 2, 4, 8]
