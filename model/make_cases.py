#!/usr/bin/env python3
# ============================================================================
# make_cases.py - writes stimulus tables, test cases and reports
# ============================================================================

import os

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import argparse
import sys
import time
from pathlib import Path

import numpy as np

from channel_model import HALF_FRAME, HALF_FRAME_FULL, LAG_FULL, ORIGIN_FULL
from search_model import pass_start, prefix_metric, prefix_set, run_search
from stimulus import DOWNLINK_CELLS, ROOTS, frequency_step, make_tables

GENERATOR  = "model/make_cases.py"
CASES_PATH = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Shifts chosen for the stimulus amplitudes (PSS peak 1536, antenna gain up to 21/16)
ENERGY_SHIFT = 14
LAG_SHIFT    = 16

CASES = {
    "workload": dict(root=29, tau=61237, eps="0.3", paths=[(0, 16)], gains=[16, 12, 14, 10],
                     noise_seed=1001, noise_amp=600, case_seed=2001, half_frames=2, s_pause=2000),
    "reset_core": dict(root=25, tau=20117, eps="0", paths=[(0, 16)], gains=[16, 16, 16, 16],
                       noise_seed=1002, noise_amp=300, case_seed=2002, half_frames=1, s_pause=8000),
    "reset_adc": dict(root=29, tau=150001, eps="-0.4", paths=[(0, 16)], gains=[16, 16, 16, 16],
                      noise_seed=1009, noise_amp=300, case_seed=2009, half_frames=1, s_pause=30000),
    "reset_apb": dict(root=25, tau=88888, eps="0.15", paths=[(0, 16)], gains=[16, 16, 8, 16],
                      noise_seed=1010, noise_amp=500, case_seed=2010, half_frames=1, s_pause=3000,
                      channel_enable=13),
    "cfo07": dict(root=34, tau=98765, eps="0.7", paths=[(0, 16)], gains=[16, 16, 16, 16],
                  noise_seed=1003, noise_amp=400, case_seed=2003, half_frames=1, s_pause=1000),
    "cfo10": dict(root=29, tau=131313, eps="1.0", paths=[(0, 16)], gains=[16, 16, 16, 16],
                  noise_seed=1004, noise_amp=400, case_seed=2004, half_frames=1, s_pause=1000),
    "prefix": dict(root=25, tau=40148, eps="0", paths=[(0, 16)], gains=[16, 16, 16, 16],
                   noise_seed=1005, noise_amp=0, case_seed=2005, half_frames=1, s_pause=1000),
    "multipath": dict(root=34, tau=77777, eps="0", paths=[(0, 3), (24, 5), (48, 8), (96, 14)],
                      gains=[16, 16, 16, 16], noise_seed=1006, noise_amp=200, case_seed=2006,
                      half_frames=1, s_pause=1000),
    "fullscale8": dict(root=29, tau=10111, eps="0", paths=[(0, 16)], gains=[21, 21, 21, 21],
                       noise_seed=1007, noise_amp=0, case_seed=2007, half_frames=8, s_pause=500),
    # The offset puts the pass-2 peak's real part just below zero and the
    # last offset's above it, so the peak's sign, not another offset's,
    # must reach the phase.
    "backpressure": dict(root=29, tau=61237, eps="0.2495", paths=[(0, 16)], gains=[16, 12, 14, 10],
                         noise_seed=1001, noise_amp=600, case_seed=2001, half_frames=1, s_pause=2000),
    # LTE downlink at 500 LSB rms and 25 dB SNR, whose long-lag peak lies
    # 14 positions before the PSS peak
    "downlink": dict(table="downlink", root=34, tau=126351, eps="0.3043", paths=[(0, 16)],
                     gains=[16, 16, 16, 16], phases=[988320762, 630045000, 1118575649, 2674078115],
                     noise_seed=1781766609, noise_amp=34, case_seed=0, half_frames=1, s_pause=0,
                     energy_shift=10, lag_shift=6),
    # Clean cell for the search at clk_core 8.059 ns, where the sample that
    # completes hypothesis 9,599 is replaced; the model's report is that of
    # the nominal clock
    "late": dict(root=29, tau=71111, eps="0", paths=[(0, 16)], gains=[16, 16, 16, 16],
                 noise_seed=1011, noise_amp=0, case_seed=2011, half_frames=1, s_pause=0),
    # 20 MHz LTE downlink at about -20 dBFS (213.5 LSB rms) with no noise
    "lowlevel": dict(table="downlink20", root=34, tau=123911, eps="0.355", paths=[(0, 16)],
                     gains=[16, 16, 16, 16], phases=[2015638171, 2946800002, 1700395752, 927221153],
                     noise_seed=1012, noise_amp=0, case_seed=0, half_frames=1, s_pause=0,
                     energy_shift=6, lag_shift=0, expect="planted"),
    # DR-10 cell through the four paths of its table, 27.3 dB SNR
    "fourpath": dict(table="fourpath", root=29, tau=137020, eps="0", paths=[(0, 16)],
                     gains=[16, 16, 16, 16], phases=[1121762096, 111882850, 2555588410, 2444496614],
                     noise_seed=30417, noise_amp=26, case_seed=0, half_frames=1, s_pause=0,
                     energy_shift=14, lag_shift=15, expect="full_range"),
}

for parameters in CASES.values():
    parameters.setdefault("energy_shift", ENERGY_SHIFT)
    parameters.setdefault("lag_shift", LAG_SHIFT)
    parameters.setdefault("channel_enable", 15)


def planted_timing(case):
    return (case["tau"] - case["s_pause"]) % HALF_FRAME_FULL


# Residual timing of the largest prefix metric over offsets -144 to 135
FULL_RANGE = np.arange(-144, 136)


# The final pass's prefixes are required to be the same for every base
# offset of the full range and the maximum the same for every centre from
# the first path to the strongest, so that neither the pass rules nor the
# decision move the expected timing.
def full_range_timing(case, result):
    start = pass_start(case["half_frames"], 1)
    first_path = (planted_timing(case) - ORIGIN_FULL) % HALF_FRAME_FULL
    last_path = first_path + max(delay for delay, _ in DOWNLINK_CELLS[case["table"]]["paths"])
    timings = set()
    for hypothesis in range((first_path + 8) // 16, (last_path + 8) // 16 + 1):
        centre = 16 * (hypothesis % HALF_FRAME)
        sets = {tuple(prefix_set(centre, int(base), start)) for base in FULL_RANGE}
        assert len(sets) == 1, f"the pass-2 prefixes at centre {centre} depend on the base offset"
        starts = ORIGIN_FULL + np.array(sets.pop())
        real, imag = prefix_metric(result["channels"], starts, FULL_RANGE)
        metric = [int(r) * int(r) + int(i) * int(i) for r, i in zip(real, imag)]
        offset = int(FULL_RANGE[metric.index(max(metric))])
        timings.add((ORIGIN_FULL + centre + offset) % HALF_FRAME_FULL)
        if centre == 16 * result["coarse"]:
            assert np.array_equal(starts, result["second"]["starts"]), "the final pass sums other prefixes"
    assert len(timings) == 1, f"the full-range maximum depends on the centre: {sorted(timings)}"
    return timings.pop()


def expected_timing(case, result):
    if case["expect"] == "planted":
        return planted_timing(case)
    return full_range_timing(case, result)


# Last bench sample that the second pass reads
def last_bench_sample(case, result):
    second = result["second"]
    return case["s_pause"] + int(second["starts"][-1]) + int(second["offsets"][-1]) - 1 + LAG_FULL


def header(name):
    return f"// {name} - generated by {GENERATOR}\n"


def hex12(value):
    return value & 0xFFF


def write_table(path, first, second):
    lines = [f"{(hex12(int(a)) << 12) | hex12(int(b)):06x}\n" for a, b in zip(first, second)]
    path.write_text(header(path.name) + "".join(lines))


def write_tables(tables, folder):
    for root in ROOTS:
        write_table(folder / f"pss_root{root}.memh", *tables[root])
    write_table(folder / "rotation.memh", *tables["rotation"])
    for name in DOWNLINK_CELLS:
        write_table(folder / f"{name}.memh", *tables[name])


def case_text(name, case, result):
    paths = " ".join(f"{delay}:{gain}" for delay, gain in case["paths"])
    gains = " ".join(str(gain) for gain in case["gains"])
    extra = []
    if "table" in case:
        extra.append(f"table          = {case['table']}\n")
    if "phases" in case:
        extra.append(f"phases         = {' '.join(str(phase) for phase in case['phases'])}\n")
    if "expect" in case:
        extra.append(f"expect_timing  = {expected_timing(case, result)}\n")
    lines = [
        header(f"{name}.case"),
        "// half_frames is N (CONFIG.half_frames = N - 1), paths are delay:gain, gains are a_0 .. a_3\n",
        f"root           = {case['root']}\n",
        f"tau            = {case['tau']}\n",
        f"eps            = {case['eps']}\n",
        f"paths          = {paths}\n",
        f"gains          = {gains}\n",
        f"noise_seed     = {case['noise_seed']}\n",
        f"noise_amp      = {case['noise_amp']}\n",
        f"case_seed      = {case['case_seed']}\n",
        f"half_frames    = {case['half_frames']}\n",
        f"energy_shift   = {case['energy_shift']}\n",
        f"lag_shift      = {case['lag_shift']}\n",
        f"channel_enable = {case['channel_enable']}\n",
        f"s_pause        = {case['s_pause']}\n",
        *extra,
        f"// frequency step {frequency_step(case['eps']):#010x}, planted timing {planted_timing(case)}\n",
        f"// pass starts g_s {pass_start(case['half_frames'], 0)} and {pass_start(case['half_frames'], 1)}, "
        f"last bench sample used {last_bench_sample(case, result)}\n",
    ]
    return "".join(lines)


def report_text(name, words):
    return header(f"{name}.report") + "".join(f"{word:08x}\n" for word in words)


def summary_line(name, case, result, seconds):
    expected = f"expected {expected_timing(case, result):6d}" if "expect" in case else f"planted {planted_timing(case):6d}"
    return (f"{name:<13} T {result['timing']:6d} ({expected})  "
            f"root {result['root']}  agree {result['agree']}  "
            f"k1 {result['first']['peak']:2d}  k2 {result['second']['peak']:2d}  "
            f"o1 {result['offset1']:4d}  o2 {result['offset2']:4d}  phase {result['phase']:6d}  "
            f"h_c {result['coarse']:4d}  h_lag {result['lag_index']:4d}  sat {result['saturation']}  "
            f"{seconds:5.1f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="case names, all when none")
    parser.add_argument("--output", type=Path, default=CASES_PATH)
    arguments = parser.parse_args()

    names = arguments.cases or list(CASES)
    arguments.output.mkdir(parents=True, exist_ok=True)
    tables = make_tables()
    write_tables(tables, arguments.output)

    for name in names:
        case = CASES[name]
        begin = time.time()
        result = run_search(case, tables)
        seconds = time.time() - begin
        (arguments.output / f"{name}.case").write_text(case_text(name, case, result))
        (arguments.output / f"{name}.report").write_text(report_text(name, result["words"]))
        print(summary_line(name, case, result, seconds))
    return 0


if __name__ == "__main__":
    sys.exit(main())
