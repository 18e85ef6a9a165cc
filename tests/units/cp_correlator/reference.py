#!/usr/bin/env python3
# ============================================================================
# reference.py - cyclic-prefix correlator reference and unit-test vectors
# ============================================================================
"""Writes the stimulus, pass requests and expected sums of the cp_correlator test.

The reference follows the specification, Section 4.7 (prefix grid, windows
and sums) and Section 4.8 (start of a pass). Positions are full-rate sample
numbers f from sample zero. P[t] is complete when sample t + 2,048 arrives.
"""

import argparse
import pathlib

import numpy as np

ORIGIN = 155628
LAG = 2048
PREFIX = 144
HALF_FRAME = 153600
OFFSETS = {8: 32, 1: 128}
PREFIXES = 70
RING = 3584

# samples from the last prefix's trigger to the output start, and clk_div4
# edges from the unit's input of that sample to the first cp_valid change
DRAIN = {8: 1311, 1: 1758}
FIRST_WORD_CYCLES = 7
READ_CYCLES = 3
WORD_CYCLES = 16
NUMBER_ALL_ONES = (1 << 21) - 1

# signal: a prefix structure at position CELL_POSITION + CELL_DELAY
SAMPLES_IDLE = 3000
CELL_POSITION = 16 * 3217
CELL_DELAY = 37

EVENT_RUN = 0
EVENT_REQUEST = 1
EVENT_RESET = 2

# samples from a pass's last window end to the next request, enough for the
# drain and 128 words at 16 cycles each
PASS_TAIL = 4000
PASS_GAP = 5000


def useful_offsets():
    offsets = [0]
    for m in range(10):
        for l in range(7):
            if (m, l) != (9, 6):
                offsets.append(2208 + 15360 * m + 2192 * l)
    return offsets


def grid(position, first_half_frame=-3, half_frames=12):
    return [ORIGIN + position + HALF_FRAME * q + d
            for q in range(first_half_frame, first_half_frame + half_frames)
            for d in useful_offsets()]


class Pass:
    """One pass request and the prefixes it sums."""

    def __init__(self, position, hypothesis, base_offset, step, stream_after=None):
        self.position = position
        self.hypothesis = hypothesis
        self.base_offset = base_offset
        self.step = step
        threshold = ORIGIN + 16 * hypothesis
        starts = [u for u in grid(position)
                  if u + base_offset - PREFIX >= threshold
                  and (stream_after is None or u + base_offset - PREFIX + LAG > stream_after)]
        first = grid(position).index(starts[0])
        self.prefixes = grid(position)[first:first + PREFIXES]
        assert len(self.prefixes) == PREFIXES

    def offsets(self):
        return [self.base_offset + self.step * k for k in range(OFFSETS[self.step])]

    def first_arrival(self):
        return self.prefixes[0] + self.base_offset - PREFIX + LAG

    def last_arrival(self):
        return self.prefixes[-1] + self.offsets()[-1] - 1 + LAG

    def region_end(self, index):
        """Arrival of the last new sample of a prefix's region."""
        return self.prefixes[index] + self.offsets()[-1] - 1 + LAG

    def ring_index(self, number):
        """Ring index of a sample; every search starts SAMPLES_IDLE samples after a reset."""
        return (SAMPLES_IDLE + number) % RING

    def trigger(self):
        """Sample whose ring write makes the last prefix due."""
        last = self.region_end(PREFIXES - 1)
        return last + 3 - self.ring_index(last) % 4

    def output_start(self):
        return self.trigger() + DRAIN[self.step]

    def wrapped_regions(self):
        """Prefixes whose old or new span crosses ring index 3,583 to 0."""
        region = PREFIX + self.step * (OFFSETS[self.step] - 1)
        count = 0
        for u in self.prefixes:
            first_old = u + self.base_offset - PREFIX
            for first in (first_old, first_old + LAG):
                if self.ring_index(first) + region > RING:
                    count += 1
                    break
        return count

    def sums(self, v_real, v_imag):
        p_real = v_real[:-LAG] * v_real[LAG:] + v_imag[:-LAG] * v_imag[LAG:]
        p_imag = v_imag[:-LAG] * v_real[LAG:] - v_real[:-LAG] * v_imag[LAG:]
        cumulative_real = np.concatenate(([0], np.cumsum(p_real)))
        cumulative_imag = np.concatenate(([0], np.cumsum(p_imag)))
        result = []
        for k, offset in enumerate(self.offsets()):
            total_real = 0
            total_imag = 0
            for u in self.prefixes:
                first = u + offset - PREFIX
                last = u + offset - 1
                total_real += int(cumulative_real[last + 1] - cumulative_real[first])
                total_imag += int(cumulative_imag[last + 1] - cumulative_imag[first])
            assert -(1 << 29) <= total_real < (1 << 29) and -(1 << 29) <= total_imag < (1 << 29)
            result.append((k % 32, total_real, total_imag))
        return result


def signal(generator, length, full_scale_passes=()):
    """Random 8-bit I/Q with a cyclic prefix before every useful part of the cell."""
    v_real = generator.integers(-128, 128, size=length).astype(np.int64)
    v_imag = generator.integers(-128, 128, size=length).astype(np.int64)
    for u in grid(CELL_POSITION + CELL_DELAY):
        if u - PREFIX >= 0 and u + LAG <= length:
            v_real[u - PREFIX:u] = v_real[u + LAG - PREFIX:u + LAG]
            v_imag[u - PREFIX:u] = v_imag[u + LAG - PREFIX:u + LAG]
    for full_scale_pass in full_scale_passes:
        span = slice(full_scale_pass.first_arrival() - LAG - 10, full_scale_pass.last_arrival() + 10)
        v_real[span] = -128
        v_imag[span] = -128
    return v_real, v_imag


def idle_samples(generator, count):
    """Samples numbered all ones, as after a reset until sample zero."""
    values = generator.integers(-128, 128, size=(count, 2))
    return [(NUMBER_ALL_ONES, i, q) for i, q in values]


def hypothesis_after(arrival):
    """Smallest g_s whose first window arrives after the given sample."""
    return -(-(arrival - LAG - ORIGIN) // 16)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="change one expected sum, to see the test fail")
    args = parser.parse_args()
    generator = np.random.default_rng(args.seed)

    # first search: events and passes in its own sample numbers; an
    # interrupted pass is expected with the words sent before its end
    events = []
    expected_passes = []
    quiet = []

    def interrupt(one_pass, words, after_read=False):
        """Sample before which an event ends a pass's output after the given words.

        The event lands midway between two words, or with after_read just
        after the next word has been read from the SRAM and before it is sent.
        """
        start = one_pass.output_start()
        if after_read:
            at = start + READ_CYCLES + WORD_CYCLES * words
        else:
            at = start + FIRST_WORD_CYCLES + WORD_CYCLES * (words - 1) + WORD_CYCLES // 2
        return start, at

    # A: step 8 around the cell
    pass_a = Pass(CELL_POSITION, 100, -128, 8)
    events.append((0, EVENT_RUN, 1, None))
    events.append((pass_a.first_arrival() - 2500, EVENT_REQUEST, 1, pass_a))
    expected_passes.append((pass_a, None))

    # B: step 1, replaced by B2 while its tenth prefix is processed
    pass_b = Pass(CELL_POSITION, hypothesis_after(pass_a.last_arrival() + PASS_GAP), 24, 1)
    events.append((pass_a.last_arrival() + PASS_TAIL, EVENT_REQUEST, 1, pass_b))
    replace = pass_b.region_end(9) + 150
    pass_b2 = Pass(CELL_POSITION - 16, hypothesis_after(replace + 2500), 37, 1)
    events.append((replace, EVENT_REQUEST, 1, pass_b2))
    expected_passes.append((pass_b2, None))

    # C: search_run falls after five words, then C3 is requested
    pass_c = Pass(CELL_POSITION, hypothesis_after(pass_b2.last_arrival() + PASS_GAP), -128, 8)
    events.append((pass_b2.last_arrival() + PASS_TAIL, EVENT_REQUEST, 1, pass_c))
    start, fall = interrupt(pass_c, 5)
    quiet.append((0, start, fall))
    events.append((fall, EVENT_RUN, 0, None))
    events.append((fall + 1000, EVENT_RUN, 1, None))
    expected_passes.append((pass_c, 5))
    pass_c3 = Pass(CELL_POSITION + 8, hypothesis_after(fall + PASS_GAP), -120, 8)
    events.append((fall + 1200, EVENT_REQUEST, 1, pass_c3))
    expected_passes.append((pass_c3, None))

    # C2: abandoned by a reset
    pass_c2 = Pass(CELL_POSITION, hypothesis_after(pass_c3.last_arrival() + PASS_GAP), -128, 8)
    events.append((pass_c3.last_arrival() + PASS_TAIL, EVENT_REQUEST, 1, pass_c2))
    reset = pass_c2.first_arrival() + 20000
    events.append((reset, EVENT_RESET, 0, None))
    first = signal(generator, reset)

    # second search after the reset
    later_events = [(0, EVENT_RUN, 1, None)]
    later_passes = []

    # D: late request, the first prefix still ahead of the stream
    late_position = 60000
    late_grid = [u - PREFIX + LAG for u in grid(late_position)]
    late_request = 200000
    while min(abs(arrival - late_request) for arrival in late_grid) < 900:
        late_request += 100
    pass_d = Pass(late_position, 0, -200, 8, stream_after=late_request + 400)
    later_events.append((late_request, EVENT_REQUEST, 1, pass_d))
    later_passes.append((pass_d, None))

    # E: full-scale samples over every window, widest negative base offset
    pass_e = Pass(CELL_POSITION, hypothesis_after(pass_d.last_arrival() + PASS_GAP), -256, 8)
    later_events.append((pass_d.last_arrival() + PASS_TAIL, EVENT_REQUEST, 1, pass_e))
    later_passes.append((pass_e, None))

    # F: full-scale samples, step 1 from a low pass-2 base offset
    pass_f = Pass(CELL_POSITION, hypothesis_after(pass_e.last_arrival() + PASS_GAP), -232, 1)
    later_events.append((pass_e.last_arrival() + PASS_TAIL, EVENT_REQUEST, 1, pass_f))
    later_passes.append((pass_f, None))

    # G: replaced by G2 after twenty words, with word 20 already read
    pass_g = Pass(CELL_POSITION, hypothesis_after(pass_f.last_arrival() + PASS_GAP), -128, 8)
    later_events.append((pass_f.last_arrival() + PASS_TAIL, EVENT_REQUEST, 1, pass_g))
    start, restart = interrupt(pass_g, 20, after_read=True)
    quiet.append((1, start, restart))
    later_passes.append((pass_g, 20))
    pass_g2 = Pass(CELL_POSITION, hypothesis_after(restart + PASS_GAP), 16, 1)
    later_events.append((restart, EVENT_REQUEST, 1, pass_g2))
    later_passes.append((pass_g2, None))
    second = signal(generator, pass_g2.last_arrival() + PASS_TAIL, (pass_e, pass_f))

    # expected words, and the sum index and sample number of each output start
    expected = []
    starts = []
    for search, passes, samples in ((0, expected_passes, first), (1, later_passes, second)):
        for one_pass, words in passes:
            starts.append((len(expected), search, one_pass.output_start()))
            expected += one_pass.sums(*samples)[:words]
    wrapped = sum(one_pass.wrapped_regions() for one_pass, _ in expected_passes + later_passes)
    assert wrapped > 0, "no region crosses the ring's wrap"
    if args.corrupt:
        k, real, imag = expected[len(expected) // 2]
        expected[len(expected) // 2] = (k, real, imag + 1)

    # stream: idle, first search, idle after the reset, second search
    lines = []
    lines += idle_samples(generator, SAMPLES_IDLE)
    first_start = len(lines)
    lines += [(number, first[0][number], first[1][number]) for number in range(len(first[0]))]
    lines += idle_samples(generator, SAMPLES_IDLE)
    second_start = len(lines)
    lines += [(number, second[0][number], second[1][number]) for number in range(len(second[0]))]
    all_events = [(first_start + arrival, kind, run, one_pass)
                  for arrival, kind, run, one_pass in events]
    all_events += [(second_start + arrival, kind, run, one_pass)
                   for arrival, kind, run, one_pass in later_events]
    search_starts = (first_start, second_start)

    args.out.mkdir(parents=True, exist_ok=True)

    # stimulus word: idle cycles before the sample, number, I, Q
    idle = generator.choice([0, 1, 2], size=len(lines), p=[0.9, 0.08, 0.02])
    idle[:64] = 0

    # no idle cycles from an output start to the event that ends it, so the
    # words sent before the event are known
    for search, start, end in quiet:
        idle[search_starts[search] + start - 8:search_starts[search] + end + 8] = 0
    with open(args.out / "stimulus.memh", "w") as handle:
        for index, (number, i, q) in enumerate(lines):
            word = (int(idle[index]) << 37) | (number << 16) | ((int(i) & 255) << 8) | (int(q) & 255)
            handle.write(f"{word:010x}\n")

    # event word: sample index, kind, search_run, step, o_0, g_s, c
    with open(args.out / "events.memh", "w") as handle:
        for index, kind, run, one_pass in sorted(all_events, key=lambda event: event[0]):
            if one_pass is None:
                fields = (0, 0, 0, 0)
            else:
                fields = (int(one_pass.step == 1), one_pass.base_offset & 511,
                          one_pass.hypothesis, one_pass.position)
            step, offset, hypothesis, position = fields
            word = (index << 48) | (kind << 46) | (run << 45) | (step << 44) \
                | (offset << 35) | (hypothesis << 18) | position
            handle.write(f"{word:018x}\n")

    with open(args.out / "expected.memh", "w") as handle:
        for k, real, imag in expected:
            word = (k << 60) | ((real & ((1 << 30) - 1)) << 30) | (imag & ((1 << 30) - 1))
            handle.write(f"{word:018x}\n")

    # output start: first sum index, sample index of the start
    with open(args.out / "starts.memh", "w") as handle:
        for index, search, number in starts:
            handle.write(f"{(index << 24) | (search_starts[search] + number):010x}\n")

    with open(args.out / "plusargs.txt", "w") as handle:
        handle.write(f"+samples={len(lines)} +events={len(all_events)} +expected={len(expected)} "
                     f"+starts={len(starts)}\n")
    peak = max(abs(real) for _, real, _ in expected)
    print(f"reference: {len(lines)} samples, {len(all_events)} events, "
          f"{len(expected)} sums, largest |Re| {peak}, {wrapped} regions across the ring's wrap")
    names = ("A", "B2", "C", "C3", "D", "E", "F", "G", "G2")
    for name, (one_pass, words) in zip(names, expected_passes + later_passes):
        print(f"  pass {name}: c {one_pass.position} g_s {one_pass.hypothesis} "
              f"o_0 {one_pass.base_offset} step {one_pass.step} "
              f"arrivals {one_pass.first_arrival()}..{one_pass.last_arrival()} "
              f"output from {one_pass.output_start()}"
              + ("" if words is None else f", ended after {words} words"))


if __name__ == "__main__":
    main()
