import math

import numpy as np
import pytest

import fhc_dsp as dsp


def direct_transform(bins_i, bins_q, words, scale):
    """Stage formulas of the inverse transform written out one butterfly at a time."""
    points = len(bins_i)
    x = [(int(i), int(q)) for i, q in zip(bins_i, bins_q)]
    for stage in range(points.bit_length() - 1):
        span = points // (2 ** (stage + 1))
        bit = (scale >> stage) & 1
        for i in range(points):
            if i % (2 * span) >= span:
                continue
            j = i % span
            k = j * 2 ** stage
            if k < 256:
                c = dsp.signed(words[k], 16)
                s = dsp.signed(words[k] >> 16, 16)
            else:
                c = -dsp.signed(words[k - 256] >> 16, 16)
                s = dsp.signed(words[k - 256], 16)
            a, b = x[i], x[i + span]
            top = tuple(dsp.saturate((a[n] + b[n] + bit) >> bit, 16) for n in range(2))
            d_i, d_q = a[0] - b[0], a[1] - b[1]
            bottom = (dsp.saturate((d_i * c - d_q * s + 2 ** (14 + bit)) >> (15 + bit), 16),
                      dsp.saturate((d_i * s + d_q * c + 2 ** (14 + bit)) >> (15 + bit), 16))
            x[i], x[i + span] = top, bottom
    return [v[0] for v in x], [v[1] for v in x]


def random_grid(rng, points, active, amplitude):
    bins = np.zeros(points, dtype=complex)
    for n in range(active):
        position = (n - active // 2) % points
        bins[position] = complex(*rng.integers(-amplitude, amplitude + 1, 2))
    return bins


def error_bound(bins, words, scale):
    """Worst-case error of the fixed-point stages against the exact transform over 2^scaled stages.

    Each stage adds at most 0.5 LSB of rounding per component (|r| <= 0.5 sqrt 2), a quantized
    twiddle departs from exp(j theta) by at most delta, and the errors of both inputs reach both
    outputs, divided by 2 when the stage scales.
    """
    points = len(bins)
    delta = 0.0
    for k in range(256):
        c, s = dsp.twiddle_factor(words, k)
        delta = max(delta, abs(complex(c, s) / 32768 - np.exp(2j * np.pi * k / points)))
    values = bins.astype(complex)
    error = 0.0
    for stage in range(points.bit_length() - 1):
        span = points >> (stage + 1)
        bit = (scale >> stage) & 1
        blocks = values.reshape(-1, 2 * span)
        top, bottom = blocks[:, :span], blocks[:, span:]
        twiddle = np.exp(2j * np.pi * (np.arange(span) << stage) / points)
        largest = np.max(np.abs(top - bottom)) + 2 * error
        error = (2 * error * (1 + delta) + largest * delta) / 2 ** bit + 0.5 * math.sqrt(2)
        values = np.concatenate([(top + bottom) / 2 ** bit, (top - bottom) * twiddle / 2 ** bit], axis=1).reshape(-1)
    return error


@pytest.mark.parametrize("points,scale,amplitude", [(1024, 0x3FF, 32767), (1024, 0x155, 2000),
                                                    (512, 0x1FF, 32767), (512, 0x0AB, 3000)])
def test_against_numpy(points, scale, amplitude):
    rng = np.random.default_rng(points + scale)
    active = 456 if points == 1024 else 300
    bins = random_grid(rng, points, active, amplitude)
    words = dsp.twiddle_table(points)
    stats = {}
    out_i, out_q = dsp.inverse_transform(bins.real.astype(int), bins.imag.astype(int), words, scale, stats)
    assert stats["transform"] == 0
    stages = points.bit_length() - 1
    order = [dsp.bit_reverse(n, stages) for n in range(points)]
    result = out_i[order] + 1j * out_q[order]
    exact = np.fft.ifft(bins) * points / 2 ** bin(scale).count("1")
    bound = error_bound(bins, words, scale)
    worst = np.max(np.abs(result - exact))
    assert worst <= bound
    assert bound < 0.03 * np.max(np.abs(exact))


@pytest.mark.parametrize("points,scale", [(1024, 0x3FF), (1024, 0x0F0), (512, 0x1FF), (512, 0x003)])
def test_matches_stage_formulas(points, scale):
    rng = np.random.default_rng(7 * points + scale)
    bins_i = rng.integers(-32768, 32768, points)
    bins_q = rng.integers(-32768, 32768, points)
    words = dsp.twiddle_table(points)
    out_i, out_q = dsp.inverse_transform(bins_i, bins_q, words, scale)
    ref_i, ref_q = direct_transform(bins_i, bins_q, words, scale)
    assert out_i.tolist() == ref_i
    assert out_q.tolist() == ref_q


def test_twiddle_table():
    for points in (1024, 512):
        words = dsp.twiddle_table(points)
        assert words[0] == 0x00007FFF
        for k in (1, 100, 255):
            c = dsp.signed(words[k], 16)
            s = dsp.signed(words[k] >> 16, 16)
            assert c == round(32768 * math.cos(2 * math.pi * k / points))
            assert s == round(32768 * math.sin(2 * math.pi * k / points))
    words = dsp.twiddle_table(1024)
    assert dsp.twiddle_factor(words, 256 + 10) == (-dsp.signed(words[10] >> 16, 16), dsp.signed(words[10], 16))
