#!/usr/bin/env python3
# ============================================================================
# sweep_decision.py - decision window over clean LTE cells
# ============================================================================

import os

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import argparse
import multiprocessing
import sys
import time

import numpy as np

from channel_model import HALF_FRAME, HALF_FRAME_FULL, ORIGIN_FULL, Channel
from lte_signal import received
from search_model import WINDOW_AFTER, WINDOW_BEFORE, prefix_metric, run_search, sample_count
from stimulus import ROOTS, make_tables

# Shifts at 500 LSB rms, 72 subcarriers with one channel's largest energy and metric nearest 2^14
SHIFTS = {600: (10, 6), 72: (12, 11), "dr10": (14, 14)}

DR10_DELAYS = (0, 28, 63, 96)
OLD_WINDOW  = (2, 11)
TOLERANCE   = 0

GROUPS = [(600, 25), (600, 60), (600, None), (72, 25), (72, 60), (72, None),
          ("dr10", None), ("dr10", 25)]


def circular_error(value, expected):
    return (value - expected + HALF_FRAME_FULL // 2) % HALF_FRAME_FULL - HALF_FRAME_FULL // 2


# offset magnitude uniform from low to high subcarrier, either sign
def cell_parameters(seed, group, number, offsets=(0.0, 0.4), amplitudes=(0.3, 0.6)):
    bandwidth, snr_db = group
    generator = np.random.default_rng([seed, GROUPS.index(group), number])
    draw = generator.uniform(-1.0, 1.0)
    parameters = dict(seed=100000 * seed + 10000 * GROUPS.index(group) + number,
                      root=int(generator.choice(ROOTS)),
                      timing=int(generator.integers(0, HALF_FRAME_FULL)),
                      offset=float(np.sign(draw) * (offsets[0] + abs(draw) * (offsets[1] - offsets[0]))),
                      snr_db=snr_db, subcarriers=bandwidth, paths=((0, 1.0),), group=group)
    if bandwidth == "dr10":
        earlier = generator.uniform(*amplitudes, size=3)
        phases = generator.uniform(0.0, 2.0 * np.pi, size=3)
        gains = [complex(a * np.exp(1j * p)) for a, p in zip(earlier, phases)] + [1.0]
        parameters.update(subcarriers=72, paths=tuple(zip(DR10_DELAYS, gains)))
    parameters["shifts"] = SHIFTS[bandwidth]
    return parameters


def search_case(shifts):
    return dict(half_frames=1, channel_enable=15, energy_shift=shifts[0], lag_shift=shifts[1])


def make_lte_channels(parameters, case):
    samples = received(parameters["seed"], sample_count(case), parameters["timing"],
                       parameters["root"], parameters["subcarriers"], parameters["snr_db"],
                       parameters["offset"], parameters["paths"])
    return {channel: Channel(*samples[channel]) for channel in range(4)}


# Timing of the largest prefix metric over offsets -144 to 135 around 16 h_c
def full_range_timing(result):
    offsets = np.arange(-144, 136)
    real, imag = prefix_metric(result["channels"], result["second"]["starts"], offsets)
    metric = real.astype(np.float64) ** 2 + imag.astype(np.float64) ** 2
    return (ORIGIN_FULL + 16 * result["coarse"] + int(offsets[np.argmax(metric)])) % HALF_FRAME_FULL


def judge(result, parameters, multipath):
    expected = full_range_timing(result) if multipath else parameters["timing"]
    error = circular_error(result["timing"], expected)
    valid = result["timing_valid"]
    found = (result["agree"] == 1 and result["root"] == parameters["root"] and valid == 1
             and abs(error) <= TOLERANCE)
    return dict(found=found, error=error, valid=valid, agree=result["agree"],
                root_ok=result["root"] == parameters["root"], coarse=result["coarse"])


def measure(job):
    parameters, windows = job
    tables = make_tables()
    case = search_case(parameters["shifts"])
    channels = make_lte_channels(parameters, case)
    multipath = len(parameters["paths"]) > 1

    outcomes = []
    for window in windows:
        result = run_search(case, tables, channels, window)
        outcomes.append(judge(result, parameters, multipath))

    accumulated = result["accumulated"][parameters["root"]]
    pss_peak = int(np.argmax(accumulated))
    for outcome in outcomes:
        outcome["decided"] = outcome["agree"] == 1 and outcome["root_ok"] and outcome["coarse"] == pss_peak
    difference = (result["lag_index"] - pss_peak + HALF_FRAME // 2) % HALF_FRAME - HALF_FRAME // 2
    return dict(parameters=parameters, lag_index=result["lag_index"], pss_peak=pss_peak,
                difference=difference, energy_max=int(accumulated.max()),
                lag_max=result["lag_metric"], outcomes=outcomes)


# h_lag - h_PSS alone, with the true root's energies and the long-lag sum
def measure_spread(job):
    parameters, _ = job
    case = search_case(parameters["shifts"])
    channels = make_lte_channels(parameters, case)
    energy_shift, lag_shift = parameters["shifts"]
    root = parameters["root"]

    energy = sum(channel.energies(HALF_FRAME, energy_shift)[root] for channel in channels.values()) >> 2
    lag = sum(channel.long_lag(HALF_FRAME, lag_shift) for channel in channels.values())
    difference = (int(np.argmax(lag)) - int(np.argmax(energy)) + HALF_FRAME // 2) % HALF_FRAME - HALF_FRAME // 2
    return dict(parameters=parameters, difference=difference)


def group_name(group):
    bandwidth, snr_db = group
    noise = "noiseless" if snr_db is None else f"{snr_db} dB"
    label = "DR-10" if bandwidth == "dr10" else f"{bandwidth} sc"
    return f"{label}, {noise}"


def difference_range(rows):
    differences = [row["difference"] for row in rows]
    return f"{min(differences):+8d} {max(differences):+8d}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", type=int, default=50, help="cells per group")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--window", type=int, nargs=2, action="append", metavar=("BEFORE", "AFTER"),
                        help="window h_lag - BEFORE to h_lag + AFTER, repeatable")
    parser.add_argument("--offset", type=float, nargs=2, default=(0.0, 0.4), metavar=("LOW", "HIGH"),
                        help="range of the frequency offset's magnitude in subcarriers")
    parser.add_argument("--spread-only", action="store_true", help="h_lag - h_PSS without the search")
    parser.add_argument("--cells-out", help="file for one line per cell")
    arguments = parser.parse_args()

    windows = [tuple(window) for window in (arguments.window or [OLD_WINDOW, (WINDOW_BEFORE, WINDOW_AFTER)])]
    jobs = [(cell_parameters(arguments.seed, group, number, arguments.offset), windows)
            for group in GROUPS for number in range(arguments.cells)]

    begin = time.time()
    with multiprocessing.Pool(min(arguments.jobs, 3)) as pool:
        rows = pool.map(measure_spread if arguments.spread_only else measure, jobs, chunksize=1)
    seconds = time.time() - begin

    # per cell
    if arguments.cells_out:
        with open(arguments.cells_out, "w") as output:
            for row in rows:
                parameters = row["parameters"]
                fields = [group_name(parameters["group"]), f"seed {parameters['seed']}",
                          f"root {parameters['root']}", f"T {parameters['timing']}",
                          f"offset {parameters['offset']:+.3f}", f"diff {row['difference']:+d}"]
                if not arguments.spread_only:
                    fields += [f"h_lag {row['lag_index']}", f"h_pss {row['pss_peak']}",
                               f"E {row['energy_max']}", f"L {row['lag_max']}"]
                    for window, outcome in zip(windows, row["outcomes"]):
                        fields.append(f"[{window[0]},{window[1]}] decided {int(outcome['decided'])} "
                                      f"found {int(outcome['found'])} h_c {outcome['coarse']} "
                                      f"agree {outcome['agree']} valid {outcome['valid']} "
                                      f"error {outcome['error']:+d}")
                output.write("  ".join(fields) + "\n")

    # per group, misses of the decision (h_c not the PSS peak) and of the search
    heading = f"{'group':<20} {'cells':>5} {'diff min':>8} {'diff max':>8}"
    if not arguments.spread_only:
        heading += f" {'E max':>6} {'L max':>6}"
        for window in windows:
            heading += f"  {'-' + str(window[0]) + '..+' + str(window[1]) + ' decision/search':>22}"
    print(heading)
    for group in GROUPS + [None]:
        selected = [row for row in rows if group is None or row["parameters"]["group"] == group]
        line = f"{'all' if group is None else group_name(group):<20} {len(selected):5d} {difference_range(selected)}"
        if not arguments.spread_only:
            line += (f" {max(row['energy_max'] for row in selected):6d}"
                     f" {max(row['lag_max'] for row in selected):6d}")
            for position in range(len(windows)):
                decision = sum(not row["outcomes"][position]["decided"] for row in selected)
                search = sum(not row["outcomes"][position]["found"] for row in selected)
                line += f"  {decision:15d} {search:6d}"
        print(line)

    counts = {}
    for row in rows:
        counts[row["difference"]] = counts.get(row["difference"], 0) + 1
    print("h_lag - h_pss:", ", ".join(f"{value:+d}: {counts[value]}" for value in sorted(counts)))
    print(f"{len(rows)} cells, {seconds:.0f} s with {min(arguments.jobs, 3)} processes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
