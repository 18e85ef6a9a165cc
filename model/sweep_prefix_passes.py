#!/usr/bin/env python3
# ============================================================================
# sweep_prefix_passes.py - prefix pass rules on four-path cells
# ============================================================================

import os

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import argparse
import multiprocessing
import sys
import time

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

from channel_model import CP_OFFSETS, HALF_FRAME, ORIGIN_FULL, Channel
from lte_signal import received
from search_model import (PASS2_BACK, PASS2_OFFSETS, PASS_SPAN_FULL, prefix_metric, prefix_set,
                          run_search, sample_count, upper_offset)
from stimulus import make_tables
from sweep_decision import GROUPS, cell_parameters, circular_error, group_name, search_case

PASS_SPACING = 10000
SETS         = 8
OFFSETS      = np.arange(-256, 256)
BASES        = np.arange(-256, 225)
FULL_RANGE   = (-144, 135)

# attempt 2, highest pass-1 offset within 7/8 of the largest metric
UPPER_FRACTIONS = ((3, 4), (7, 8), (15, 16))
UPPER_FRACTION  = (7, 8)
UPPER_BACK      = 24

# attempt 3, conditional step-1 passes after an edge result
EDGE_MOVE   = 8
EXTRA_LIMIT = 2

# the previous rule, 64 step-1 offsets from o_u - 56
NARROW_OFFSETS = 64
NARROW_BACK    = 56


def start_hypothesis(half_frames, number):
    return HALF_FRAME * half_frames + 256 + PASS_SPACING * number


# Released samples up to the search's last one, then a longer draw of the same seed.
# Passes 1 and 2 therefore see exactly the samples of sweep_decision.py, and the
# later passes only noise of the same level drawn afresh.
def make_long_channels(parameters, case):
    count = sample_count(case)
    longest = ORIGIN_FULL + 16 * start_hypothesis(case["half_frames"], SETS - 1) + PASS_SPAN_FULL
    arguments = (parameters["timing"], parameters["root"], parameters["subcarriers"],
                 parameters["snr_db"], parameters["offset"], parameters["paths"])
    released = received(parameters["seed"], count, *arguments)
    extended = received(parameters["seed"], longest, *arguments)
    channels = {}
    for channel in range(4):
        in_phase = np.concatenate((released[channel][0], extended[channel][0][count:]))
        quadrature = np.concatenate((released[channel][1], extended[channel][1][count:]))
        channels[channel] = Channel(in_phase, quadrature)
    return channels


def power(real, imag):
    return real * real + imag * imag


# ============================================================================
# Prefix sets
# ============================================================================

# Sums of every offset -256..255 over the prefixes of one pass start. The 70
# prefixes of a pass can move by one grid prefix with its base offset, so the
# sums are kept for the union and for the union's first and last prefix.
class PrefixSums:
    def __init__(self, channels, centre, start):
        self.centre = centre
        self.start = start
        firsts = np.array([prefix_set(centre, int(base), start)[0] for base in BASES])
        self.early = firsts == firsts.min()
        union = ORIGIN_FULL + np.union1d(prefix_set(centre, int(BASES[-1]), start),
                                         prefix_set(centre, int(BASES[0]), start))
        self.union = union
        self.total = prefix_metric(channels, union, OFFSETS)
        self.first = prefix_metric(channels, union[:1], OFFSETS)
        self.last = prefix_metric(channels, union[-1:], OFFSETS)

    def variant(self, base):
        if len(self.union) == 70:
            return 0
        return 0 if self.early[base - BASES[0]] else 1

    def sums(self, variant):
        drop = self.last if variant == 0 else self.first
        if len(self.union) == 70:
            drop = (np.zeros_like(self.total[0]), np.zeros_like(self.total[1]))
        return self.total[0] - drop[0], self.total[1] - drop[1]

    def starts(self, base):
        if len(self.union) == 70:
            return self.union
        return self.union[:-1] if self.variant(base) == 0 else self.union[1:]

    def metric(self, variant):
        return power(*self.sums(variant))

    # one pass as the partition and the top run it
    def run(self, base, step, count=CP_OFFSETS):
        real, imag = self.sums(self.variant(base))
        index = base + step * np.arange(count) - OFFSETS[0]
        metric = power(real[index], imag[index])
        peak = int(np.argmax(metric))
        return dict(base=base, step=step, metric=metric, peak=peak, offset=base + step * peak,
                    valid=int(0 < peak < count - 1), variant=self.variant(base), sums=self)

    def full_range_offset(self, variant):
        selected = (OFFSETS >= FULL_RANGE[0]) & (OFFSETS <= FULL_RANGE[1])
        metric = self.metric(variant)[selected]
        return int(OFFSETS[selected][np.argmax(metric)])


# ============================================================================
# Judging
# ============================================================================

def expected_offset(cell, final):
    if cell["multipath"]:
        return final["sums"].full_range_offset(final["variant"])
    return circular_error(cell["parameters"]["timing"], ORIGIN_FULL + final["sums"].centre)


def found(cell, final):
    return bool(cell["agree"] == 1 and cell["root_ok"] and final["valid"] == 1
                and final["offset"] == expected_offset(cell, final))


# found, and timing_valid of the final pass
def outcome(cell, final):
    return found(cell, final), final["valid"]


def clamp(base):
    return int(min(max(base, BASES[0]), BASES[-1]))


# ============================================================================
# Pass-2 base offsets from pass 1
# ============================================================================

def argmax_base(first):
    return first["offset"] - 16


# the released rule, 128 offsets from the upper edge's offset - 104
def released_base(first, back=PASS2_BACK):
    return first["base"] + 8 * upper_offset(first["metric"].tolist()) - back


def upper_base(first, fraction=UPPER_FRACTION):
    numerator, denominator = fraction
    metric = first["metric"]
    above = np.flatnonzero(denominator * metric >= numerator * metric.max())
    return clamp(first["base"] + 8 * int(above[-1]) - UPPER_BACK)


# Step-1 passes from pass 2 on; after an edge result the window moves by
# EDGE_MOVE towards that edge, at most EXTRA_LIMIT times
def conditional_passes(sets, base, extra_limit):
    for number in range(1, 2 + extra_limit):
        result = sets[number].run(base, 1)
        if result["valid"] or number == 1 + extra_limit:
            return result, number - 1
        base = clamp(base - EDGE_MOVE if result["peak"] == 0 else base + EDGE_MOVE)


# ============================================================================
# Oracle bound
# ============================================================================

# Step-1 windows at every base on one prefix set, found or not
def window_hits(cell, sums):
    hits = np.zeros(len(BASES), dtype=bool)
    for variant in (0, 1):
        metric = sums.metric(variant)
        windows = sliding_window_view(metric, CP_OFFSETS)[:len(BASES)]
        peaks = np.argmax(windows, axis=1)
        offsets = BASES + peaks
        valid = (peaks > 0) & (peaks < CP_OFFSETS - 1)
        if cell["multipath"]:
            expected = sums.full_range_offset(variant)
        else:
            expected = circular_error(cell["parameters"]["timing"], ORIGIN_FULL + sums.centre)
        selected = np.array([sums.variant(int(base)) == variant for base in BASES])
        hits |= selected & valid & (offsets == expected)
    return hits & (cell["agree"] == 1) & cell["root_ok"]


def oracle(cell, sets, first, second):
    one = sets[0].full_range_offset(first["variant"])
    two = second["sums"].full_range_offset(second["variant"])
    on_first = sets[1].run(clamp(one - 16), 1)

    # A window fixed before its own prefixes arrive, fitted to all SETS prefix sets
    hits = np.array([window_hits(cell, sums) for sums in sets])
    fixed_misses = SETS - int(hits.sum(axis=0).max())

    # offsets relative to the first path
    def after_first(offset, sums):
        return circular_error(ORIGIN_FULL + sums.centre + offset, cell["parameters"]["timing"])

    relative = [after_first(sums.full_range_offset(0), sums) for sums in sets]
    released = (after_first(second["base"], sets[1]), second["peak"], after_first(two, sets[1]))
    return dict(distance=two - one, on_first=found(cell, on_first), fixed_misses=fixed_misses,
                relative=relative, released=released)


# ============================================================================
# One cell
# ============================================================================

def measure(job):
    seed, group, number, amplitudes = job
    parameters = cell_parameters(seed, group, number, amplitudes=amplitudes)
    case = search_case(parameters["shifts"])
    channels = make_long_channels(parameters, case)
    result = run_search(case, make_tables(), channels)
    centre = 16 * result["coarse"]
    cell = dict(parameters=parameters, multipath=len(parameters["paths"]) > 1, agree=result["agree"],
                root_ok=result["root"] == parameters["root"])
    sets = [PrefixSums(channels, centre, start_hypothesis(case["half_frames"], number))
            for number in range(SETS)]

    # released passes, checked against the model's own
    first = sets[0].run(-128, 8)
    second = sets[1].run(released_base(first), 1, PASS2_OFFSETS)
    for mine, model in ((first, result["first"]), (second, result["second"])):
        assert mine["peak"] == model["peak"], (parameters["seed"], mine["peak"], model["peak"])
        assert np.array_equal(mine["metric"], np.array(model["metric"], dtype=np.int64)), parameters["seed"]
        assert np.array_equal(mine["sums"].starts(mine["base"]), model["starts"]), parameters["seed"]

    outcomes = dict(released=outcome(cell, second))
    outcomes["o_1 - 16"] = outcome(cell, sets[1].run(argmax_base(first), 1))
    narrow = sets[1].run(released_base(first, NARROW_BACK), 1, NARROW_OFFSETS)
    outcomes[f"{NARROW_OFFSETS} o_u-{NARROW_BACK}"] = outcome(cell, narrow)
    for fraction in UPPER_FRACTIONS:
        final = sets[1].run(upper_base(first, fraction), 1)
        outcomes[f"upper {fraction[0]}/{fraction[1]}"] = outcome(cell, final)
    extra = {}
    for name, base in (("argmax", argmax_base(first)), ("upper", upper_base(first))):
        for limit in range(1, EXTRA_LIMIT + 1):
            final, passes = conditional_passes(sets, base, limit)
            outcomes[f"{name} +{limit}"] = outcome(cell, final)
            extra[f"{name} +{limit}"] = passes

    return dict(parameters=parameters, outcomes=outcomes, extra=extra,
                oracle=oracle(cell, sets, first, second) if cell["multipath"] else None)


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", type=int, default=250, help="cells per group")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--four-path-only", action="store_true", help="only the DR-10 groups")
    parser.add_argument("--cells-out", help="file for one line per cell")
    parser.add_argument("--amplitudes", type=float, nargs=2, default=(0.3, 0.6),
                        help="range of the earlier paths' amplitudes in the four-path cells")
    arguments = parser.parse_args()

    groups = [group for group in GROUPS if group[0] == "dr10" or not arguments.four_path_only]
    jobs = [(arguments.seed, group, number, tuple(arguments.amplitudes))
            for group in groups for number in range(arguments.cells)]
    processes = min(arguments.jobs, 4)

    begin = time.time()
    with multiprocessing.Pool(processes) as pool:
        rows = pool.map(measure, jobs, chunksize=2)
    seconds = time.time() - begin

    names = list(rows[0]["outcomes"])
    if arguments.cells_out:
        with open(arguments.cells_out, "w") as output:
            for row in rows:
                parameters = row["parameters"]
                fields = [group_name(parameters["group"]), f"seed {parameters['seed']}"]
                fields += [f"{name} {int(row['outcomes'][name][0])}" for name in names]
                if row["oracle"]:
                    window, peak, maximum = row["oracle"]["released"]
                    fields += [f"pass 2 from {window:+d} k {peak} maximum {maximum:+d}",
                               f"distance {row['oracle']['distance']:+d}",
                               f"fixed misses {row['oracle']['fixed_misses']}",
                               "relative " + ",".join(str(value) for value in row["oracle"]["relative"])]
                output.write("  ".join(fields) + "\n")

    # misses per group, in parentheses those with timing_valid 1
    print(f"{'group':<20} {'cells':>5}" + "".join(f" {name:>13}" for name in names))
    for group in groups + ["single", "dr10"]:
        if group == "single":
            selected = [row for row in rows if row["parameters"]["group"][0] != "dr10"]
            label = "single path"
        elif group == "dr10":
            selected = [row for row in rows if row["parameters"]["group"][0] == "dr10"]
            label = "DR-10"
        else:
            selected = [row for row in rows if row["parameters"]["group"] == group]
            label = group_name(group)
        if not selected:
            continue
        misses = []
        for name in names:
            missed = [row["outcomes"][name][1] for row in selected if not row["outcomes"][name][0]]
            misses.append(f"{len(missed)} ({sum(missed)})")
        print(f"{label:<20} {len(selected):5d}" + "".join(f" {value:>13}" for value in misses))

    # added step-1 passes, 10,000 positions each
    print("\nadded passes (cells with 1 / with 2, total)")
    for name in rows[0]["extra"]:
        for label, selected in (("single path", [row for row in rows if not row["oracle"]]),
                                ("DR-10", [row for row in rows if row["oracle"]])):
            if selected:
                counts = [row["extra"][name] for row in selected]
                print(f"  {name:<10} {label:<12} {counts.count(1):4d} / {counts.count(2):4d}, {sum(counts):4d}")

    # oracle bound over the four-path cells
    four_path = [row["oracle"] for row in rows if row["oracle"]]
    if four_path:
        distance = np.abs([entry["distance"] for entry in four_path])
        relative = np.concatenate([entry["relative"] for entry in four_path])
        fixed = sum(entry["fixed_misses"] for entry in four_path)
        print(f"\noracle, {len(four_path)} four-path cells")
        print(f"  |pass-2 maximum - pass-1 maximum|: median {np.median(distance):.0f}, mean {distance.mean():.1f},"
              f" above 14 in {(distance > 14).sum()}, largest {distance.max()}")
        print(f"  pass 2 on o_0 = pass-1 maximum - 16: {sum(not entry['on_first'] for entry in four_path)} misses")
        print(f"  best fixed window per cell over {SETS} prefix sets: {fixed} misses of {SETS * len(four_path)},"
              f" {fixed / SETS:.1f} per {len(four_path)} searches, cells with any {sum(e['fixed_misses'] > 0 for e in four_path)}")
        values, counts = np.unique(relative, return_counts=True)
        print(f"  maxima after the first path: {values.min()} to {values.max()}, "
              + ", ".join(f"{value}: {count}" for value, count in zip(values, counts) if count >= 50))
    print(f"{len(rows)} cells, {seconds:.0f} s with {processes} processes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
