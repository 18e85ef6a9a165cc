#!/usr/bin/env python3
# ============================================================================
# reference.py - long-lag correlator reference and unit-test vectors
# ============================================================================
"""Writes the stimulus and the expected metrics of the long-lag correlator test.

The reference follows the specification, Section 4.6 (long-lag correlator),
with the sample numbering of Section 4.1 and the window index of Section 4.3.
"""

import argparse
import pathlib

import numpy as np

HISTORY = 9728
HALF_FRAME = 9600
TAPS = 128
FIRST_METRIC = HISTORY + TAPS - 1
NUMBER_ALL_ONES = (1 << 18) - 1

# idle samples numbered all ones, as after a reset until sample zero
SAMPLES_IDLE = 300

# two searches: samples after sample zero, search_run falls at, reset after
SEARCHES = (
    (FIRST_METRIC + 250, FIRST_METRIC + 250, True),
    (FIRST_METRIC + HALF_FRAME + 300, FIRST_METRIC + HALF_FRAME + 150, False),
)

# clk_div4 cycles from the last sample before a reset to the reset, so
# every metric of the samples before it is out
RESET_GAP = 30


def metrics(x, lag_shift):
    """(index, metric) for every window start p >= HISTORY of one numbering."""
    count = len(x)
    q_real = np.zeros(count, dtype=np.int64)
    q_imag = np.zeros(count, dtype=np.int64)
    a, b = x[HALF_FRAME:, 0], x[HALF_FRAME:, 1]
    c, d = x[:count - HALF_FRAME, 0], x[:count - HALF_FRAME, 1]
    q_real[HALF_FRAME:] = a * c + b * d
    q_imag[HALF_FRAME:] = b * c - a * d
    result = []
    for n in range(FIRST_METRIC, count):
        first = max(HALF_FRAME, n - TAPS + 1)
        m_real = int(q_real[first:n + 1].sum())
        m_imag = int(q_imag[first:n + 1].sum())
        assert -(1 << 19) <= m_real < (1 << 19) and -(1 << 19) <= m_imag < (1 << 19)
        p = n - TAPS + 1
        energy = (m_real * m_real + m_imag * m_imag) >> lag_shift
        result.append(((p - HISTORY) % HALF_FRAME, min(65535, energy)))
    return result


def samples(generator, count):
    """6-bit I/Q after sample zero: random, a lagged copy, and full-scale runs."""
    x = generator.integers(-32, 32, size=(count, 2))
    # full scale real, then full scale negative imaginary, over whole windows
    x[0:300] = (-32, -32)
    x[HALF_FRAME:HALF_FRAME + 300] = (-32, -32)
    x[400:700] = (31, -32)
    x[HALF_FRAME + 400:HALF_FRAME + 700] = (-32, -32)
    # lagged copies, as a repeated half frame gives
    for start, length in ((800, 600), (HALF_FRAME + 800, 300)):
        if start + HALF_FRAME + length <= count:
            x[start + HALF_FRAME:start + HALF_FRAME + length] = x[start:start + length]
    return x


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--lag-shift", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="change one expected metric, to see the test fail")
    args = parser.parse_args()
    generator = np.random.default_rng(args.seed)

    # stimulus word: gap in clk_div4 cycles, reset before, search_run, number, I, Q
    def idle():
        for i, q in generator.integers(-32, 32, size=(SAMPLES_IDLE, 2)):
            lines.append([int(generator.choice([16, 17, 18])), 0, 0, NUMBER_ALL_ONES, i, q])

    lines = []
    expected = []
    idle()
    for count, search_end, reset_after in SEARCHES:
        x = samples(generator, count)
        expected += metrics(x, args.lag_shift)[:search_end - FIRST_METRIC]
        for n, (i, q) in enumerate(x):
            lines.append([int(generator.choice([16, 17, 18])), 0, int(n < search_end), n, i, q])
        if reset_after:
            first_after = len(lines)
            idle()
            lines[first_after - 1][0] = RESET_GAP
            lines[first_after][1] = 1
    if args.corrupt:
        index, metric = expected[len(expected) // 2]
        expected[len(expected) // 2] = (index, metric ^ 1)

    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "stimulus.memh", "w") as handle:
        for gap, reset, run, number, i, q in lines:
            word = (gap << 32) | (reset << 31) | (run << 30) | (number << 12) \
                | ((int(i) & 63) << 6) | (int(q) & 63)
            handle.write(f"{word:011x}\n")
    with open(args.out / "expected.memh", "w") as handle:
        for index, metric in expected:
            handle.write(f"{(index << 16) | metric:08x}\n")
    with open(args.out / "plusargs.txt", "w") as handle:
        handle.write(f"+samples={len(lines)} +expected={len(expected)} +lag_shift={args.lag_shift}\n")
    saturated = sum(1 for _, metric in expected if metric == 65535)
    print(f"reference: {len(lines)} samples, {len(expected)} metrics, {saturated} saturated")


if __name__ == "__main__":
    main()
