import os

import numpy as np
import pytest

import hb_coeffs
from case_files import read_case
from fhc_model import (CENTRE, PART_15, PART_30, POINTS, SliceModel, cyclic_prefix, hb_delay, is_long,
                       part_word, symbol_at_word)

CASES_DIR = os.path.join(os.path.dirname(__file__), "..", "cases")


def float_interpolate(samples, taps):
    coeffs = np.array(hb_coeffs.unique_coefficients(taps), dtype=float) / 2 ** 17
    k = len(coeffs) - 1
    kernel = np.zeros(2 * k + 2)
    kernel[:k + 1] = coeffs
    kernel[k + 1:] = coeffs[::-1]
    filtered = np.convolve(samples, kernel)[:len(samples)]
    delayed = np.concatenate([np.zeros(k), samples[:len(samples) - k]])
    out = np.empty(2 * len(samples), dtype=complex)
    out[0::2] = filtered
    out[1::2] = delayed
    return out


def float_part(part, grids, configs, count):
    """Floating-point drain output of a part, with exact transforms and phasors."""
    points = POINTS[part]
    step = 1 if part == PART_30 else 4
    streams = np.zeros((2, count), dtype=complex)
    phases = [0, 0]
    symbol = 0
    while part_word(part, symbol) // step < count:
        config = configs[part][symbol]
        prefix = cyclic_prefix(part, symbol)
        first = part_word(part, symbol) // step
        for antenna in range(2):
            rotation = antenna + (0 if part == PART_30 else 2)
            if symbol % (28 if part == PART_30 else 14) == 0:
                phases[antenna] = config.start[rotation]
            else:
                increment = config.inc_long if is_long(part, symbol) else config.inc_normal
                phases[antenna] = (phases[antenna] + increment[rotation]) % 65536
            bins = grids.get((part, symbol, antenna))
            if bins is None:
                continue
            scale = config.scale30 if part == PART_30 else config.scale15
            time = np.fft.ifft(bins) * points / 2 ** bin(scale).count("1")
            samples = time[(np.arange(points + prefix) - prefix) % points]
            samples = samples * np.exp(2j * np.pi * phases[antenna] / 65536)
            end = min(first + len(samples), count)
            streams[antenna, first:end] = samples[:end - first]
        symbol += 1
    return streams


@pytest.mark.parametrize("name", ["workload", "commit"])
def test_words_against_floating_point_chain(name):
    meta, beats, apb_ops, words = read_case(os.path.join(CASES_DIR, name))
    count = meta["words"]
    taps = meta["hb1_taps"]
    result = SliceModel(hb1_taps=taps).run(beats, apb_ops, count)

    grids = {}
    for packet in result.packets:
        for write in packet.writes:
            bins = grids.setdefault((write.part, write.symbol, write.antenna), np.zeros(POINTS[write.part], complex))
            for offset, prb in enumerate(write.prbs):
                for i in range(12):
                    subcarrier = 12 * (write.start + offset) + i
                    value = complex(prb.mantissas[2 * i], prb.mantissas[2 * i + 1]) * 2 ** prb.exponent
                    bins[(subcarrier - CENTRE[write.part]) % POINTS[write.part]] = value

    part30 = float_part(PART_30, grids, result.configs, count)
    delay = hb_delay(taps)
    stream = float_part(PART_15, grids, result.configs, (count + delay) // 4 + 1)
    symbols = np.array([symbol_at_word(PART_15, j) for j in range(count)])
    u = np.arange(count) - np.array([part_word(PART_15, m) for m in symbols])
    u = u - np.where([is_long(PART_15, m) for m in symbols], 160, 144)
    part15 = np.zeros((2, count), dtype=complex)
    for antenna in range(2):
        shift = np.array([result.configs[PART_15][m].nco_shift[antenna] for m in symbols])
        shift = np.where(shift >= 1024, shift - 2048, shift)
        full = float_interpolate(float_interpolate(stream[antenna], taps), 11)[delay:delay + count]
        part15[antenna] = full * np.exp(2j * np.pi * shift * u / 2048)

    for antenna in range(2):
        expected = (part30[antenna] + part15[antenna]) / 2
        for lane, values in enumerate((expected.real, expected.imag)):
            got = (np.array(words, dtype=object) >> (30 * antenna + 15 * lane)) & 0x7FFF
            got = np.array(got, dtype=np.int64)
            got = np.where(got >= 0x4000, got - 0x8000, got)
            error = np.abs(got - values)
            assert np.max(np.abs(values)) > 3000
            assert np.max(error) < 10
            assert np.sqrt(np.mean(error ** 2)) < 1.0
