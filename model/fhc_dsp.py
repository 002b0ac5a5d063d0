"""Bit-exact arithmetic of the fhc_slice data path."""
import math

import numpy as np

CORDIC_X0 = 19898
CORDIC_ITERATIONS = 16
CORDIC_ANGLES = [math.floor((1 << 18) * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5)
                 for i in range(CORDIC_ITERATIONS)]
NCO_TABLE = [math.floor(32767 * math.sin(2 * math.pi * i / 2048) + 0.5) for i in range(512)] + [32767]


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def saturate_array(values, bits, stats=None, key=None):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if stats is not None:
        stats[key] = stats.get(key, 0) + int(np.count_nonzero((values < low) | (values > high)))
    return np.clip(values, low, high)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# twiddle tables

def twiddle_word(cos_value, sin_value):
    return ((sin_value & 0xFFFF) << 16) | (cos_value & 0xFFFF)


def twiddle_table(points):
    words = []
    for k in range(256):
        angle = 2 * math.pi * k / points
        parts = []
        for value in (math.cos(angle), math.sin(angle)):
            parts.append(max(-32767, min(32767, math.floor(32768 * value + 0.5))))
        words.append(twiddle_word(parts[0], parts[1]))
    return words


def twiddle_factor(words, k):
    """(cos, sin) of twiddle k, with k = 256 to 511 taken as j times word k - 256."""
    if k < 256:
        word = words[k]
        return signed(word, 16), signed(word >> 16, 16)
    word = words[k - 256]
    return -signed(word >> 16, 16), signed(word, 16)


# inverse transform

def inverse_transform(bins_i, bins_q, twiddle_words, scale, stats=None):
    """In-place radix-2 DIF inverse transform; the result is in bit-reversed order."""
    points = len(bins_i)
    stages = points.bit_length() - 1
    real = np.array(bins_i, dtype=np.int64)
    imag = np.array(bins_q, dtype=np.int64)
    for stage in range(stages):
        span = points >> (stage + 1)
        bit = (scale >> stage) & 1
        factors = [twiddle_factor(twiddle_words, j << stage) for j in range(span)]
        cos_values = np.array([f[0] for f in factors], dtype=np.int64)
        sin_values = np.array([f[1] for f in factors], dtype=np.int64)

        real = real.reshape(-1, 2 * span)
        imag = imag.reshape(-1, 2 * span)
        top_i, bottom_i = real[:, :span], real[:, span:]
        top_q, bottom_q = imag[:, :span], imag[:, span:]

        sum_i = saturate_array((top_i + bottom_i + bit) >> bit, 16, stats, "transform")
        sum_q = saturate_array((top_q + bottom_q + bit) >> bit, 16, stats, "transform")
        diff_i = top_i - bottom_i
        diff_q = top_q - bottom_q
        rounding = 1 << (14 + bit)
        shift = 15 + bit
        prod_i = saturate_array((diff_i * cos_values - diff_q * sin_values + rounding) >> shift, 16,
                                stats, "transform")
        prod_q = saturate_array((diff_i * sin_values + diff_q * cos_values + rounding) >> shift, 16,
                                stats, "transform")

        real = np.concatenate([sum_i, prod_i], axis=1).reshape(-1)
        imag = np.concatenate([sum_q, prod_q], axis=1).reshape(-1)
    return real, imag


# rotation phasor

def cordic(phase):
    quadrant = (phase >> 14) & 3
    z = (phase & 0x3FFF) * 4
    x = CORDIC_X0
    y = 0
    for i in range(CORDIC_ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
    if quadrant == 0:
        c, s = x, y
    elif quadrant == 1:
        c, s = -y, x
    elif quadrant == 2:
        c, s = -x, -y
    else:
        c, s = y, -x
    return max(-32767, min(32767, c)), max(-32767, min(32767, s))


def rotate(real, imag, c, s, stats=None, key="rotation"):
    """Complex multiply by (c + js) / 32768 with rounding, on scalars or arrays."""
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    c = np.asarray(c, dtype=np.int64)
    s = np.asarray(s, dtype=np.int64)
    out_i = saturate_array((real * c - imag * s + (1 << 14)) >> 15, 16, stats, key)
    out_q = saturate_array((real * s + imag * c + (1 << 14)) >> 15, 16, stats, key)
    return out_i, out_q


# NCO

def nco_sine(theta):
    theta &= 2047
    quadrant, r = divmod(theta, 512)
    if quadrant == 0:
        return NCO_TABLE[r]
    if quadrant == 1:
        return NCO_TABLE[512 - r]
    if quadrant == 2:
        return -NCO_TABLE[r]
    return -NCO_TABLE[512 - r]


NCO_SINE = np.array([nco_sine(theta) for theta in range(2048)], dtype=np.int64)
NCO_COSINE = np.array([nco_sine(theta + 512) for theta in range(2048)], dtype=np.int64)


def nco_phasor(theta):
    theta = np.asarray(theta, dtype=np.int64) & 2047
    return NCO_COSINE[theta], NCO_SINE[theta]


# combiner

def combine(sample_30, sample_15, stats=None):
    total = np.asarray(sample_30, dtype=np.int64) + np.asarray(sample_15, dtype=np.int64)
    return saturate_array((total + 1) >> 1, 15, stats, "combiner")


def combine_limited(sample_30, sample_15):
    """True where combine() limits the value."""
    total = np.asarray(sample_30, dtype=np.int64) + np.asarray(sample_15, dtype=np.int64)
    halved = (total + 1) >> 1
    return (halved < -(1 << 14)) | (halved > (1 << 14) - 1)


def limit_flags(samples_30, samples_15):
    """Lanes limited in each word: bit 0 AC0 I, 1 AC0 Q, 2 AC1 I, 3 AC1 Q."""
    flags = np.zeros(len(samples_30[0][0]), dtype=np.int64)
    for antenna in range(2):
        for lane in range(2):
            hits = combine_limited(samples_30[antenna][lane], samples_15[antenna][lane])
            flags |= hits.astype(np.int64) << (2 * antenna + lane)
    return flags
