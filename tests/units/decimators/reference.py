#!/usr/bin/env python3
# ============================================================================
# reference.py - decimation chain reference and unit-test vectors
# ============================================================================
import argparse
import pathlib

import numpy as np

CIC_WIDTH = 21
FULL_ALL_ONES = (1 << 21) - 1


def wrap(values, bits):
    half = 1 << (bits - 1)
    return ((values + half) % (1 << bits)) - half


def cic_response():
    box = np.ones(8, dtype=np.int64)
    return np.convolve(np.convolve(box, box), box)


# x6 from y, rounded to nearest and saturated, or the floor of y >> 6 that
# --old-x6 takes to see the test fail
def long_lag_sample(y, old):
    return y >> 6 if old else min(31, (y + 32) >> 6)


# specification, Section 4.2, for a segment that starts at sample zero;
# the first four decimated samples are transient (Section 4.1)
def decimate(x, old_x6=False):
    length = len(x)
    full = np.convolve(x, cic_response())[:length]
    c = wrap(full[7::8], CIC_WIDTH) >> 9
    result = []
    for n in range(length // 16):
        if n < 4:
            result.append((n, None))
            continue
        d_raw = (-c[2 * n + 1] + 9 * c[2 * n - 1] + 16 * c[2 * n - 2]
                 + 9 * c[2 * n - 3] - c[2 * n - 5])
        y = int(np.clip(d_raw >> 5, -2048, 2047))
        result.append((n, (y >> 4, long_lag_sample(y, old_x6), d_raw >> 5, y)))
    return result


# segments of samples, every one but the first starting at sample zero
def stimulus(generator):
    pieces = []

    def uniform(count):
        return generator.integers(-2048, 2048, size=count)

    def square(count, period, high, low):
        phase = (np.arange(count) // period) % 2
        return np.where(phase == 0, high, low)

    def steps(count):
        values = []
        while len(values) < count:
            level = int(generator.choice([-2048, 2047, -2048, 2047, 0, 1024, -1024]))
            values.extend([level] * int(generator.integers(8, 40)))
        return np.array(values[:count])

    pieces.append(uniform(100))
    pieces.append(np.concatenate([uniform(16 * 150 + 3),
                                  square(16 * 100, 16, 2047, -2048),
                                  square(16 * 60, 12, -2048, 2047),
                                  steps(16 * 200),
                                  np.full(16 * 20, -2048),
                                  np.full(16 * 20, 2047),
                                  uniform(16 * 70 + 9)]))
    pieces.append(np.concatenate([steps(16 * 120 + 5), uniform(16 * 80)]))
    pieces.append(uniform(16 * 40 + 15))
    return pieces


# idle cycles before each sample, mostly none as from the FIFO
def gaps(generator, count):
    choice = generator.random(count)
    result = np.zeros(count, dtype=np.int64)
    result[choice > 0.80] = 1
    result[choice > 0.95] = generator.integers(2, 8, size=int(np.sum(choice > 0.95)))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit, to see the test fail")
    parser.add_argument("--old-x6", action="store_true",
                        help="expect x6 = y >> 6, to see the test fail")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    generator = np.random.default_rng(args.seed)

    pieces_i = stimulus(generator)
    pieces_q = [-1 - piece for piece in stimulus(generator)]
    lengths = [len(piece) for piece in pieces_i]
    assert lengths == [len(piece) for piece in pieces_q]
    samples_i = np.concatenate(pieces_i)
    samples_q = np.concatenate(pieces_q)
    count = len(samples_i)
    zero = np.zeros(count, dtype=np.int64)
    starts = np.cumsum([0] + lengths[:-1])
    zero[starts[1:]] = 1

    # stimulus: gap 27:25, zero mark 24, I 23:12, Q 11:0
    idle = gaps(generator, count)
    with open(out / "stimulus.memh", "w") as handle:
        for index in range(count):
            word = ((int(idle[index]) << 25) | (int(zero[index]) << 24)
                    | ((int(samples_i[index]) & 0xFFF) << 12) | (int(samples_q[index]) & 0xFFF))
            handle.write(f"{word:07x}\n")

    # full-rate tap: number 36:16, x >> 4 for I 15:8 and Q 7:0
    with open(out / "full.memh", "w") as handle:
        number = FULL_ALL_ONES
        for index in range(count):
            if zero[index]:
                number = 0
            elif number != FULL_ALL_ONES:
                number += 1
            word = ((number << 16) | (((int(samples_i[index]) >> 4) & 0xFF) << 8)
                    | ((int(samples_q[index]) >> 4) & 0xFF))
            handle.write(f"{word:010x}\n")

    # decimated outputs after the first sample zero:
    # checked 46, n 45:28, x8 I 27:20, x8 Q 19:12, x6 I 11:6, x6 Q 5:0
    words = []
    saturated = 0
    rounded_up = 0
    saturated6 = 0
    for segment in range(1, len(lengths)):
        begin = starts[segment]
        end = begin + lengths[segment]
        result_i = decimate(samples_i[begin:end].astype(np.int64), args.old_x6)
        result_q = decimate(samples_q[begin:end].astype(np.int64), args.old_x6)
        for (n, values_i), (_, values_q) in zip(result_i, result_q):
            if values_i is None:
                words.append(n << 28)
                continue
            saturated += sum(not -2048 <= v[2] <= 2047 for v in (values_i, values_q))
            rounded_up += sum((v[3] >> 5) & 1 for v in (values_i, values_q))
            saturated6 += sum(v[3] >= 2016 for v in (values_i, values_q))
            words.append((1 << 46) | (n << 28)
                         | ((values_i[0] & 0xFF) << 20) | ((values_q[0] & 0xFF) << 12)
                         | ((values_i[1] & 0x3F) << 6) | (values_q[1] & 0x3F))
    if args.corrupt:
        checked = [index for index, word in enumerate(words) if word >> 46]
        words[checked[len(checked) // 2]] ^= 1 << 20
    with open(out / "decimated.memh", "w") as handle:
        for word in words:
            handle.write(f"{word:012x}\n")

    with open(out / "counts.txt", "w") as handle:
        handle.write(f"+samples={count} +outputs={len(words)}\n")
    print(f"reference: {count} samples, {len(words)} decimated outputs, "
          f"{saturated} saturated, {rounded_up} x6 rounded up, {saturated6} x6 saturated, "
          f"segments {lengths}")
    assert saturated > 0, "stimulus does not reach the half-band saturation"
    assert rounded_up > 0 and saturated6 > 0, "stimulus does not reach the x6 rounding and saturation"


if __name__ == "__main__":
    main()
