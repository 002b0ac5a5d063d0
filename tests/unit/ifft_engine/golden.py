#!/usr/bin/env python3
"""Reference transform and test cases for the ifft_engine unit test."""

import argparse
import os

import numpy as np

def saturate(value):
    return max(-32768, min(32767, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def twiddle(table, k):
    cos_value = signed16(table[k % 256])
    sin_value = signed16(table[k % 256] >> 16)
    if k < 256:
        return cos_value, sin_value
    return -sin_value, cos_value


def transform(bins, table, scale):
    """In-place radix-2 DIF with per-stage scaling; bins is a list of (I, Q), natural order in."""
    points = len(bins)
    x = list(bins)
    stages = points.bit_length() - 1
    for stage in range(stages):
        span = points >> (stage + 1)
        shift = (scale >> stage) & 1
        rounding = 1 << (14 + shift)
        for i in range(points):
            if i % (2 * span) >= span:
                continue
            c, s = twiddle(table, (i % span) << stage)
            (a_i, a_q), (b_i, b_q) = x[i], x[i + span]
            x[i] = (saturate((a_i + b_i + shift) >> shift), saturate((a_q + b_q + shift) >> shift))
            d_i = a_i - b_i
            d_q = a_q - b_q
            x[i + span] = (saturate((d_i * c - d_q * s + rounding) >> (15 + shift)),
                           saturate((d_i * s + d_q * c + rounding) >> (15 + shift)))
    return x


def words_to_bins(words, points):
    lanes = points // 128
    carriers = []
    for carrier in range(2):
        bins = []
        for b in range(points):
            lane = (words[128 * carrier + b // lanes] >> (32 * (b % lanes))) & 0xFFFFFFFF
            bins.append((signed16(lane), signed16(lane >> 16)))
        carriers.append(bins)
    return carriers


def bins_to_words(carriers, points):
    lanes = points // 128
    words = [0] * 256
    for carrier, bins in enumerate(carriers):
        for b, (value_i, value_q) in enumerate(bins):
            lane = ((value_q & 0xFFFF) << 16) | (value_i & 0xFFFF)
            words[128 * carrier + b // lanes] |= lane << (32 * (b % lanes))
    return words


def intended_table(points):
    k = np.arange(256)
    cos_value = np.minimum(np.round(32768 * np.cos(2 * np.pi * k / points)), 32767).astype(int)
    sin_value = np.minimum(np.round(32768 * np.sin(2 * np.pi * k / points)), 32767).astype(int)
    return [((int(s) & 0xFFFF) << 16) | (int(c) & 0xFFFF) for c, s in zip(cos_value, sin_value)]


def random_grid(rng, points, amplitude):
    values = rng.integers(-amplitude, amplitude, size=(2, points, 2), endpoint=False)
    return [[(int(v[0]), int(v[1])) for v in carrier] for carrier in values]


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    points = args.points
    stages = points.bit_length() - 1
    full = (1 << stages) - 1
    rng = np.random.default_rng(args.seed + points)
    os.makedirs(args.out, exist_ok=True)

    intended = intended_table(points)
    random_table = [int(w) for w in rng.integers(0, 1 << 32, size=256, dtype=np.uint64)]
    random_table[3] = 0x8000_8000

    # scale, table, amplitude, twiddle read during the run, twiddle write meeting the start, scale
    # copied between the transform-start pulse and the run, quarter cycles from the pulse's end to the run
    other = int(rng.integers(0, full + 1))
    cases = [
        (full, intended, 32768, True, None, full, 0),
        (0x2B5 & full, intended, 32768, False, None, ~0x2B5 & full, 0),
        (0, intended, 2048, False, None, full, 3),
        (int(rng.integers(0, full + 1)), random_table, 32768, False, None, other, 2),
        (full, intended, 32768, False, (1, 0x1234_7FFF), 0, 0),
    ]

    manifest = []
    table = None
    for number, (scale, case_table, amplitude, busy_read, meeting_write, late_scale, delay) in enumerate(cases):
        reload = case_table is not table
        table = case_table
        grid = random_grid(rng, points, amplitude)
        run_table = list(table)
        write_addr, write_data = 0, 0
        if meeting_write is not None:
            write_addr, write_data = meeting_write
            run_table[write_addr] = write_data
        expected = [transform(bins, run_table, scale) for bins in grid]
        digits = points // 16
        write_hex(f"{args.out}/case{number}_grid.hex", bins_to_words(grid, points), digits)
        write_hex(f"{args.out}/case{number}_expected.hex", bins_to_words(expected, points), digits)
        write_hex(f"{args.out}/case{number}_twiddle.hex", table, 8)
        manifest.append(f"{scale:x} {int(reload)} {int(busy_read)} {int(meeting_write is not None)} "
                        f"{write_addr:x} {write_data:x} {late_scale:x} {delay}")
        if meeting_write is not None:
            table = run_table

    with open(f"{args.out}/cases.txt", "w") as handle:
        handle.write(f"{len(manifest)}\n")
        handle.write("\n".join(manifest) + "\n")


if __name__ == "__main__":
    main()
