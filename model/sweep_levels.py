#!/usr/bin/env python3
# ============================================================================
# sweep_levels.py - clean LTE cells over input level and bandwidth
# ============================================================================

import os

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import argparse
import math
import multiprocessing
import sys
import time

import numpy as np

from channel_model import HALF_FRAME, Channel, long_lag_samples
from lte_signal import received
from search_model import run_search, sample_count
from stimulus import ROOTS, make_tables
from sweep_decision import judge, search_case

BANDWIDTHS = (72, 200, 600, 1200)
LEVELS     = (150, 200, 250, 300, 400, 500, 700, 1000, 1400, 2000)
NOISE      = (25, None)

# Shifts at 500 LSB rms, from interface 2.2 for 72 and 600 subcarriers.
# For 200 and 1200 the 600-subcarrier values are scaled by the PSS share of
# the power, which takes an energy as 1 / subcarriers and a metric as its square.
BASE_LEVEL = 500


def base_shifts(bandwidth):
    if bandwidth == 72:
        return 12.0, 11.0
    octaves = math.log2(600 / bandwidth)
    return 10.0 + octaves, 6.0 + 2.0 * octaves


# 6 dB more input, energy_shift 2 and lag_shift 4 higher, rounded, never below 0
def shifts(bandwidth, level):
    energy, lag = base_shifts(bandwidth)
    octaves = math.log2(level / BASE_LEVEL)
    return max(0, round(energy + 2 * octaves)), max(0, round(lag + 4 * octaves))


# x6 from y, before the mend (floor) and now (nearest)
def floor_samples(decimated):
    return decimated >> 6


ARITHMETIC = {"floor": floor_samples, "nearest": long_lag_samples}


def group_name(group):
    bandwidth, level, snr_db = group
    noise = "noiseless" if snr_db is None else f"{snr_db} dB"
    return f"{bandwidth:4d} sc {level:5d} LSB {noise:>9}"


def cell_parameters(seed, group, number, offsets):
    bandwidth, level, snr_db = group
    generator = np.random.default_rng([seed, bandwidth, level, 0 if snr_db is None else snr_db, number])
    draw = generator.uniform(-1.0, 1.0)
    return dict(seed=1000003 * seed + 1000 * (10000 * BANDWIDTHS.index(bandwidth) + 2 * level + (snr_db is None)) + number,
                root=int(generator.choice(ROOTS)),
                timing=int(generator.integers(0, 153600)),
                offset=float(np.sign(draw) * (offsets[0] + abs(draw) * (offsets[1] - offsets[0]))),
                snr_db=snr_db, subcarriers=bandwidth, level=level, paths=((0, 1.0),), group=group,
                shifts=shifts(bandwidth, level))


def measure(job):
    parameters, names = job
    tables = make_tables()
    case = search_case(parameters["shifts"])
    samples = received(parameters["seed"], sample_count(case), parameters["timing"], parameters["root"],
                       parameters["subcarriers"], parameters["snr_db"], parameters["offset"],
                       parameters["paths"], parameters["level"])
    channels = {channel: Channel(*samples[channel]) for channel in range(4)}
    clipped = sum(int(np.sum(np.abs(samples[channel][0]) >= 2047)) for channel in range(4))

    outcomes = {}
    for name in names:
        for channel in channels.values():
            channel.x6_in_phase = ARITHMETIC[name](channel.decimated_in_phase)
            channel.x6_quadrature = ARITHMETIC[name](channel.decimated_quadrature)
        result = run_search(case, tables, channels)
        outcome = judge(result, parameters, False)
        outcome.update(lag_index=result["lag_index"], lag_metric=result["lag_metric"],
                       pss_peak=int(np.argmax(result["accumulated"][parameters["root"]])),
                       energy_max=int(result["accumulated"][parameters["root"]].max()),
                       timing=result["timing"])
        outcomes[name] = outcome
    return dict(parameters=parameters, outcomes=outcomes, clipped=clipped / (4 * len(samples[0][0])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", type=int, default=20, help="cells per bandwidth, level and noise")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--arithmetic", nargs="+", default=["floor", "nearest"], choices=sorted(ARITHMETIC),
                        help="long-lag sample rules to compare on the same cells")
    parser.add_argument("--bandwidths", type=int, nargs="+", default=list(BANDWIDTHS))
    parser.add_argument("--levels", type=int, nargs="+", default=list(LEVELS))
    parser.add_argument("--offset", type=float, nargs=2, default=(0.0, 0.4), metavar=("LOW", "HIGH"),
                        help="range of the frequency offset's magnitude in subcarriers")
    parser.add_argument("--cells-out", help="file for one line per cell")
    arguments = parser.parse_args()

    groups = [(bandwidth, level, snr_db) for bandwidth in arguments.bandwidths
              for level in arguments.levels for snr_db in NOISE]
    names = arguments.arithmetic
    jobs = [(cell_parameters(arguments.seed, group, number, arguments.offset), names)
            for group in groups for number in range(arguments.cells)]

    begin = time.time()
    with multiprocessing.Pool(min(arguments.jobs, 4)) as pool:
        rows = pool.map(measure, jobs, chunksize=1)
    seconds = time.time() - begin

    # per cell
    if arguments.cells_out:
        with open(arguments.cells_out, "w") as output:
            for row in rows:
                parameters = row["parameters"]
                fields = [group_name(parameters["group"]), f"seed {parameters['seed']}",
                          f"root {parameters['root']}", f"T {parameters['timing']}",
                          f"offset {parameters['offset']:+.3f}",
                          f"shifts {parameters['shifts'][0]} {parameters['shifts'][1]}",
                          f"clipped {row['clipped']:.4f}"]
                for name in names:
                    outcome = row["outcomes"][name]
                    fields.append(f"[{name}] found {int(outcome['found'])} h_lag {outcome['lag_index']} "
                                  f"h_pss {outcome['pss_peak']} L {outcome['lag_metric']} "
                                  f"E {outcome['energy_max']} agree {outcome['agree']} "
                                  f"valid {outcome['valid']} error {outcome['error']:+d}")
                output.write("  ".join(fields) + "\n")

    # misses per group, and among them those that report timing_valid 1
    heading = f"{'group':<30} {'shifts':>6} {'cells':>5} {'E max':>6} {'L max':>6} {'clip %':>6}"
    for name in names:
        heading += f" {name + ' miss/valid':>18}"
    print(heading)
    for group in groups:
        selected = [row for row in rows if row["parameters"]["group"] == group]
        first = selected[0]["parameters"]["shifts"]
        last = names[-1]
        line = (f"{group_name(group):<30} {first[0]:3d} {first[1]:2d} {len(selected):5d}"
                f" {max(row['outcomes'][last]['energy_max'] for row in selected):6d}"
                f" {max(row['outcomes'][last]['lag_metric'] for row in selected):6d}"
                f" {100 * max(row['clipped'] for row in selected):6.2f}")
        for name in names:
            missed = [row for row in selected if not row["outcomes"][name]["found"]]
            valid = sum(row["outcomes"][name]["valid"] for row in missed)
            line += f" {len(missed):12d} {valid:5d}"
        print(line)

    line = f"{'all':<30} {'':6} {len(rows):5d} {'':6} {'':6} {'':6}"
    for name in names:
        missed = [row for row in rows if not row["outcomes"][name]["found"]]
        valid = sum(row["outcomes"][name]["valid"] for row in missed)
        line += f" {len(missed):12d} {valid:5d}"
    print(line)
    print(f"{len(rows)} cells, seed {arguments.seed}, {seconds:.0f} s with {min(arguments.jobs, 4)} processes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
