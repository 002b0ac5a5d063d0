import math

import numpy as np

import fhc_dsp as dsp


def test_cordic_against_cos_sin():
    worst = 0
    for phase in range(65536):
        c, s = dsp.cordic(phase)
        angle = 2 * math.pi * phase / 65536
        worst = max(worst, abs(c - 32768 * math.cos(angle)), abs(s - 32768 * math.sin(angle)))
        assert -32767 <= c <= 32767 and -32767 <= s <= 32767
    # the rounded angle table and 2^18 angle units give up to 10.1 LSB, all of it phase error
    assert worst <= 11


def test_cordic_quadrants():
    assert dsp.cordic(0) == (32767, -1)
    for phase in (1000, 5000, 12000):
        c, s = dsp.cordic(phase)
        assert dsp.cordic(phase + 16384) == (-s, c)
        assert dsp.cordic(phase + 32768) == (-c, -s)
        assert dsp.cordic(phase + 49152) == (s, -c)


def test_cordic_angle_table():
    assert dsp.CORDIC_ANGLES[0] == 32768
    assert dsp.CORDIC_ANGLES[1] == 19344
    assert dsp.CORDIC_ANGLES[15] == 1


def test_rotation_rounding_and_saturation():
    assert [int(v) for v in dsp.rotate(1000, -2000, 32767, 0)] == [1000, -2000]
    assert [int(v) for v in dsp.rotate(3, 5, 0, 32767)] == [-5, 3]
    assert [int(v) for v in dsp.rotate(-32768, -32768, 23170, -23170)] == [-32768, 0]
    assert [int(v) for v in dsp.rotate(32767, -32768, 23170, 23170)] == [32767, -1]


def test_nco_table():
    assert dsp.NCO_TABLE[512] == 32767
    for theta in range(0, 2048, 7):
        angle = 2 * math.pi * theta / 2048
        c, s = (int(v) for v in dsp.nco_phasor(theta))
        assert abs(s - 32767 * math.sin(angle)) <= 0.5
        assert abs(c - 32767 * math.cos(angle)) <= 0.5


def test_nco_tone_frequency():
    shift = 604
    u = np.arange(2048)
    c, s = dsp.nco_phasor((shift * u) % 2048)
    mixed_i, mixed_q = dsp.rotate(np.full(2048, 10000), np.zeros(2048, dtype=np.int64), c, s)
    spectrum = np.abs(np.fft.fft(mixed_i + 1j * mixed_q))
    assert int(np.argmax(spectrum)) == shift
