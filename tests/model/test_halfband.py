import numpy as np
import pytest

import hb_coeffs

PASS_EDGE_MHZ = 2.25


def response(taps, in_rate_mhz):
    """Magnitude of the interpolator at its output rate, from its bit-exact impulse response."""
    impulse = [0] * 40
    impulse[0] = 32767
    out = np.array(hb_coeffs.interpolate(impulse, taps), dtype=float) / 32767
    out_rate = 2 * in_rate_mhz
    freqs = np.linspace(0, out_rate / 2, 4001)
    gain = np.abs(np.exp(-2j * np.pi * np.outer(freqs / out_rate, np.arange(len(out)))) @ out) / 2
    passband = gain[freqs <= PASS_EDGE_MHZ]
    stopband = gain[freqs >= in_rate_mhz - PASS_EDGE_MHZ]
    return 20 * np.log10(passband), 20 * np.log10(stopband)


@pytest.mark.parametrize("taps", hb_coeffs.HB1_LENGTHS)
def test_hb1_response(taps):
    passband, stopband = response(taps, 7.68)
    assert np.max(np.abs(passband)) < 0.01
    assert np.max(stopband) < -60


def test_hb2_response():
    passband, stopband = response(hb_coeffs.HB2_LENGTH, 15.36)
    assert np.max(np.abs(passband)) < 0.05
    assert np.max(stopband) < -45


@pytest.mark.parametrize("taps", (11, 31))
def test_structure(taps):
    k = (taps - 3) // 4
    rng = np.random.default_rng(taps)
    samples = [int(v) for v in rng.integers(-20000, 20000, 200)]
    out = hb_coeffs.interpolate(samples, taps)
    assert out[1::2] == [0] * k + samples[:len(samples) - k]
    constant = hb_coeffs.interpolate([12345] * 60, taps)
    assert constant[-20:] == [12345] * 20
