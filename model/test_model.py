#!/usr/bin/env python3
# ============================================================================
# test_model.py - checks of the reference model and its cases
# ============================================================================

import os

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import re
import sys
import tempfile
import time
from pathlib import Path

import numpy as np

from channel_model import (HALF_FRAME, HISTORY, ORIGIN_FULL, PREFIX_FULL, LAG_FULL, TAPS, Channel,
                           long_lag_samples, pss_coefficients)
from lte_signal import received
from make_cases import (CASES, GENERATOR, case_text, expected_timing, full_range_timing, planted_timing,
                        report_text, write_tables)
from search_model import WINDOW_AFTER, WINDOW_BEFORE, make_channels, prefix_metric, run_search, sample_count
from stimulus import DOWNLINK_CELLS, HALF_FRAME_FULL, ROOTS, adc_samples, frequency_step, make_tables
from sweep_decision import GROUPS, OLD_WINDOW, cell_parameters, judge, make_lte_channels, search_case
from sweep_levels import BANDWIDTHS, NOISE, floor_samples, floor_scaled
from sweep_levels import cell_parameters as level_parameters

REPOSITORY   = Path(__file__).resolve().parent.parent
CASES_PATH   = REPOSITORY / "tests" / "cases"
COEFFICIENTS = REPOSITORY / "rtl" / "channel" / "pss_coefficients.sv"
MASK32       = 0xFFFFFFFF

TABLES  = make_tables()
RESULTS = {}


def result_of(name):
    if name not in RESULTS:
        RESULTS[name] = run_search(CASES[name], TABLES)
    return RESULTS[name]


def expect_failure(check, *arguments):
    try:
        check(*arguments)
    except AssertionError:
        return
    raise AssertionError(f"{check.__name__} passed on a bad input")


def circular_distance(first, second):
    distance = (first - second) % HALF_FRAME_FULL
    return min(distance, HALF_FRAME_FULL - distance)


# ============================================================================
# Scalar stimulus, from the definition in tests/cases/README.rst
# ============================================================================

def lowbias32_scalar(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def mix_scalar(first, second, third):
    inner = lowbias32_scalar(third & MASK32)
    middle = lowbias32_scalar(((second & MASK32) ^ inner) & MASK32)
    return lowbias32_scalar(((first & MASK32) ^ middle) & MASK32)


def cell_scalar(bench_index, root, tau, case_seed):
    pss_in_phase, pss_quadrature = TABLES[root]
    relative = bench_index - tau
    position = relative % HALF_FRAME_FULL
    half_frame = relative // HALF_FRAME_FULL
    if position < 2048:
        return int(pss_in_phase[position]), int(pss_quadrature[position])

    within = position - 2048
    slot = within // 15360
    within %= 15360
    if within < 2208:
        symbol, prefix, inside = 0, 160, within
    else:
        symbol = 1 + (within - 2208) // 2192
        prefix, inside = 144, (within - 2208) % 2192
    useful = 2048 - prefix + inside if inside < prefix else inside - prefix
    if (slot, symbol) == (9, 6):
        return int(pss_in_phase[useful]), int(pss_quadrature[useful])

    symbol_id = half_frame * 70 + 1 + 7 * slot + symbol
    hashed = mix_scalar(case_seed, symbol_id, useful)
    return (hashed & 0x3FF) - 512, ((hashed >> 10) & 0x3FF) - 512


def adc_scalar(case, bench_index, channel):
    in_phase = 0
    quadrature = 0
    for delay, gain in case["paths"]:
        path_in_phase, path_quadrature = cell_scalar(bench_index - delay, case["root"], case["tau"],
                                                     case["case_seed"])
        in_phase += gain * path_in_phase
        quadrature += gain * path_quadrature
    in_phase >>= 4
    quadrature >>= 4

    cosine_table, sine_table = TABLES["rotation"]
    index = ((bench_index * frequency_step(case["eps"])) & MASK32) >> 22
    cosine = int(cosine_table[index])
    sine = int(sine_table[index])
    rotated_in_phase = (in_phase * cosine - quadrature * sine) >> 11
    rotated_quadrature = (in_phase * sine + quadrature * cosine) >> 11

    gain = case["gains"][channel]
    hashed = mix_scalar(case["noise_seed"] + channel, bench_index, 0x6E6F6973)
    noise_in_phase = (((hashed & 0xFFF) - 2048) * case["noise_amp"]) >> 11
    noise_quadrature = ((((hashed >> 12) & 0xFFF) - 2048) * case["noise_amp"]) >> 11
    return (max(-2048, min(2047, ((rotated_in_phase * gain) >> 4) + noise_in_phase)),
            max(-2048, min(2047, ((rotated_quadrature * gain) >> 4) + noise_quadrature)))


def test_stimulus_matches_scalar_definition():
    generator = np.random.default_rng(5)
    for name in ("multipath", "cfo07", "workload"):
        case = CASES[name]
        first = case["tau"] - 160000
        indices = generator.integers(0, 400000, 300)
        samples = adc_samples(case, first, 400000, TABLES)
        for offset in indices:
            for channel in range(4):
                expected = adc_scalar(case, first + int(offset), channel)
                actual = (int(samples[channel][0][offset]), int(samples[channel][1][offset]))
                assert actual == expected, (name, offset, channel, actual, expected)


def test_tables_are_in_range():
    for root in ROOTS:
        in_phase, quadrature = TABLES[root]
        assert max(np.abs(in_phase).max(), np.abs(quadrature).max()) == 1536
    cosine, sine = TABLES["rotation"]
    assert (cosine[0], sine[0], cosine[256], sine[256]) == (2047, 0, 0, 2047)


# ============================================================================
# Scalar partition arithmetic, written straight from the specification
# ============================================================================

CIC_RESPONSE = [1, 3, 6, 10, 15, 21, 28, 36, 42, 46, 48, 48, 46, 42, 36, 28, 21, 15, 10, 6, 3, 1]


def cic_scalar(samples, output):
    total = sum(CIC_RESPONSE[i] * int(samples[8 * output + 7 - i]) for i in range(22))
    total &= (1 << 21) - 1
    if total >= 1 << 20:
        total -= 1 << 21
    return total >> 9


def decimated_scalar(samples, n):
    cic = {j: cic_scalar(samples, j) for j in range(2 * n - 5, 2 * n + 2)}
    raw = -cic[2 * n + 1] + 9 * cic[2 * n - 1] + 16 * cic[2 * n - 2] + 9 * cic[2 * n - 3] - cic[2 * n - 5]
    return max(-2048, min(2047, raw >> 5))


def test_partition_matches_scalar_definition():
    case = CASES["cfo07"]
    channels = make_channels(case, TABLES)
    channel = channels[2]
    samples = adc_samples(case, case["s_pause"], 40000, TABLES)[2]
    for n in [4, 5, 2047] + np.random.default_rng(7).integers(6, 2400, 100).tolist():
        assert channel.decimated_in_phase[n] == decimated_scalar(samples[0], n), n
        assert channel.decimated_quadrature[n] == decimated_scalar(samples[1], n), n

    hypotheses = (0, 1, 5983, 5984, 9599)
    energies = channel.energies(HALF_FRAME, 9)
    metric = channel.long_lag(HALF_FRAME, 12)
    for g in hypotheses:
        start = HISTORY + g
        for root in ROOTS:
            real_coefficient, imag_coefficient = pss_coefficients(root)
            total = 0
            for segment in range(4):
                real = 0
                imag = 0
                for k in range(32 * segment, 32 * segment + 32):
                    sample_real = int(channel.x8_in_phase[start + k])
                    sample_imag = int(channel.x8_quadrature[start + k])
                    real += sample_real * int(real_coefficient[k]) + sample_imag * int(imag_coefficient[k])
                    imag += sample_imag * int(real_coefficient[k]) - sample_real * int(imag_coefficient[k])
                total += real * real + imag * imag
            assert energies[root][g] == min(65535, total >> 9), (g, root)

        real = 0
        imag = 0
        for i in range(start, start + TAPS):
            now = complex(int(channel.x6_in_phase[i]), int(channel.x6_quadrature[i]))
            then = complex(int(channel.x6_in_phase[i - 9600]), int(channel.x6_quadrature[i - 9600]))
            product = now * then.conjugate()
            real += int(product.real)
            imag += int(product.imag)
        assert metric[g] == min(65535, (real * real + imag * imag) >> 12), g

    result = result_of("cfo07")
    starts = result["second"]["starts"]
    for k in (0, 16, 31):
        offset = int(result["second"]["offsets"][k])
        real = 0
        imag = 0
        for channel in channels.values():
            for start in starts:
                for t in range(int(start) + offset - PREFIX_FULL, int(start) + offset):
                    early = complex(int(channel.full_in_phase[t]), int(channel.full_quadrature[t]))
                    late = complex(int(channel.full_in_phase[t + LAG_FULL]), int(channel.full_quadrature[t + LAG_FULL]))
                    product = early * late.conjugate()
                    real += int(product.real)
                    imag += int(product.imag)
        assert (real, imag) == (result["second"]["real"][k], result["second"]["imag"][k]), k


def grid_scalar(centre, half_frame):
    starts = [centre + HALF_FRAME_FULL * half_frame]
    for slot in range(10):
        for symbol in range(7):
            if (slot, symbol) != (9, 6):
                starts.append(centre + HALF_FRAME_FULL * half_frame + 2208 + 15360 * slot + 2192 * symbol)
    return sorted(starts)


def test_prefix_set_follows_pass_start():
    for name in ("prefix", "fullscale8", "workload"):
        case = CASES[name]
        result = result_of(name)
        for pass_number, key in enumerate(("first", "second")):
            base = int(result[key]["offsets"][0])
            threshold = 16 * (HALF_FRAME * case["half_frames"] + (256, 10256)[pass_number])
            grid = []
            for half_frame in range(12):
                grid += grid_scalar(16 * result["coarse"], half_frame)
            first = next(index for index, start in enumerate(grid) if start + base - PREFIX_FULL >= threshold)
            expected = [ORIGIN_FULL + start for start in grid[first:first + 70]]
            assert result[key]["starts"].tolist() == expected, (name, key)


# Both neighbours of each pass's first window lie 64 samples or more from 16 g_s
def test_prefix_sets_have_margin():
    for name, case in CASES.items():
        result = result_of(name)
        for pass_number, key in enumerate(("first", "second")):
            threshold = 16 * (HALF_FRAME * case["half_frames"] + (256, 10256)[pass_number])
            first_window = int(result[key]["starts"][0]) - ORIGIN_FULL + int(result[key]["offsets"][0]) - PREFIX_FULL
            assert first_window - threshold >= 64, (name, key, first_window - threshold)
            assert threshold - (first_window - 2192) >= 64, (name, key, first_window - threshold)


# Pass 1's sums against the latest request of pass 2, in positions after 16 g_s
OUTPUT_DELAY  = 1311
CLK_DIV4_NS   = 29.197
POSITION_NS   = 16e3 / 30.72
LAG_TRAIL     = 127
REQUEST_AHEAD = 136
TOP_POSITIONS = 2


def request_margin(result, case, delay=OUTPUT_DELAY):
    g_s = HALF_FRAME * case["half_frames"] + 256
    first = result["first"]
    last_sample = int(first["starts"][-1]) - ORIGIN_FULL + int(first["offsets"][-1]) - 1 + LAG_FULL - 16 * g_s
    trigger = last_sample + 3
    words = (7 + 32 * 16) * CLK_DIV4_NS / POSITION_NS
    done = (trigger + delay) / 16 + words + TOP_POSITIONS
    return (10000 - REQUEST_AHEAD) - (done - LAG_TRAIL)


def check_request_margin(result, case, delay=OUTPUT_DELAY):
    margin = request_margin(result, case, delay)
    assert margin >= 64, margin


def test_pass_two_request_has_margin():
    for name, case in CASES.items():
        check_request_margin(result_of(name), case)


# ============================================================================
# Model checks on the cases
# ============================================================================

def check_planted_cell(result, case):
    assert result["timing"] == planted_timing(case), (result["timing"], planted_timing(case))
    assert result["root"] == case["root"], (result["root"], case["root"])
    assert result["agree"] == 1
    assert result["first"]["valid"] and result["second"]["valid"]


# o_1 = 0 and o_u = +8, since +8 keeps (136/144)^2 of the single path's peak
def check_exact_prefix(result, case):
    check_planted_cell(result, case)
    assert (result["first"]["peak"], result["first"]["upper"]) == (16, 17), (result["first"]["peak"], result["first"]["upper"])
    assert result["second"]["peak"] == 96 and result["offset2"] == 0, (result["second"]["peak"], result["offset2"])


def check_frequency_offset(result, case, tolerance=1):
    distance = circular_distance(result["timing"], planted_timing(case))
    assert distance <= tolerance, (result["timing"], planted_timing(case))
    expected = round(-float(case["eps"]) * 65536)
    expected = (expected + 32768) % 65536 - 32768
    error = (result["phase"] - expected + 32768) % 65536 - 32768
    assert abs(error) <= 64, (result["phase"], expected)
    assert result["first"]["valid"] and result["second"]["valid"]


def full_range_offset(result):
    offsets = np.arange(-144, 136)
    real, imag = prefix_metric(result["channels"], result["second"]["starts"], offsets)
    metric = [int(r) * int(r) + int(i) * int(i) for r, i in zip(real, imag)]
    return int(offsets[metric.index(max(metric))])


def check_multipath(result, case):
    assert result["offset2"] == full_range_offset(result), (result["offset2"], full_range_offset(result))
    assert result["first"]["valid"] and result["second"]["valid"]
    strongest = max(case["paths"], key=lambda path: path[1])[0]
    distance = circular_distance(result["timing"], planted_timing(case) + strongest)
    assert distance <= 8, (result["timing"], planted_timing(case) + strongest)


def check_full_scale(result, case):
    assert result["saturation"] == 0
    for energies in result["per_channel"]:
        for root in ROOTS:
            assert energies[root].max() < 65535, root
    for channel in result["channels"].values():
        assert channel.long_lag(HALF_FRAME * case["half_frames"], case["lag_shift"]).max() < 65535
    check_planted_cell(result, case)


# Flat top: positions within 1% of the peak, 10 +- 1 wide, ending at the true PSS hypothesis
def check_plateau(result, case):
    lag = result["lag_sum"][:HALF_FRAME]
    peak = int(lag.max())
    flat = np.flatnonzero(lag >= peak - peak // 100)
    assert flat[-1] - flat[0] == len(flat) - 1, flat
    assert 9 <= len(flat) <= 11, flat

    true_position = (planted_timing(case) - ORIGIN_FULL) % HALF_FRAME_FULL / 16
    assert abs(flat[-1] - true_position) <= 1, (flat, true_position)
    assert abs(flat[0] - (true_position - 9)) <= 1, (flat, true_position)
    window = {(result["lag_index"] + delta) % HALF_FRAME for delta in range(-WINDOW_BEFORE, WINDOW_AFTER + 1)}
    assert round(true_position) % HALF_FRAME in window
    assert result["coarse"] in window


def with_long_lag(channels, long_lag):
    for channel in channels.values():
        channel.x6_in_phase = long_lag(channel.decimated_in_phase)
        channel.x6_quadrature = long_lag(channel.decimated_quadrature)
    return channels


# LTE cells of model/sweep_decision.py, seed 4: the first ten draws of every
# group, then draws whose PSS peak lay outside h_lag - 2 to h_lag + 11
LTE_SEED       = 4
LTE_OLD_MISSES = [((600, 25), 17), ((600, 60), 16), ((600, None), 15), ((72, 25), 8),
                  ((72, 60), 27), ((72, None), 36), (("dr10", None), 24), (("dr10", None), 35),
                  (("dr10", 25), 30)]
LTE_CELLS      = [(group, number) for group in GROUPS for number in range(10)] + LTE_OLD_MISSES


def check_lte_cells(cells, window=(WINDOW_BEFORE, WINDOW_AFTER), long_lag=long_lag_samples):
    for group, number in cells:
        parameters = cell_parameters(LTE_SEED, group, number)
        case = search_case(parameters["shifts"])
        channels = with_long_lag(make_lte_channels(parameters, case), long_lag)
        result = run_search(case, TABLES, channels, window)
        outcome = judge(result, parameters, len(parameters["paths"]) > 1)
        assert outcome["found"], (group, number, parameters["timing"], result["timing"], result["agree"],
                                  outcome["valid"], result["coarse"], result["lag_index"])


def test_lte_cells_are_found():
    check_lte_cells(LTE_CELLS)


# Four-path cells of DR-10, seed 4, that the prefix passes miss after a
# decision on the PSS peak (timing_valid 0)
FOUR_PATH_MISSES = [(("dr10", None), 12), (("dr10", None), 14), (("dr10", 25), 14)]


def test_four_path_cells_are_found():
    check_lte_cells(FOUR_PATH_MISSES)


# Clean cells over input level: one 20 MHz cell at 213.6 LSB rms, and the
# first draw of model/sweep_levels.py, seed 1, for each bandwidth and noise
LEVEL_EXAMPLE = dict(seed=8, root=34, timing=123911, offset=0.355, snr_db=None, subcarriers=1200,
                     level=213.6, paths=((0, 1.0),), shifts=(6, 0))
LEVEL_SEED    = 1
LEVEL_GROUPS  = [(bandwidth, level, snr_db) for bandwidth in BANDWIDTHS
                 for level in (150, 200, 250, 300, 1000, 2000) for snr_db in NOISE]


def check_level_cell(parameters, long_lag=long_lag_samples):
    case = search_case(parameters["shifts"])
    samples = received(parameters["seed"], sample_count(case), parameters["timing"], parameters["root"],
                       parameters["subcarriers"], parameters["snr_db"], parameters["offset"],
                       parameters["paths"], parameters["level"])
    channels = with_long_lag({channel: Channel(*samples[channel]) for channel in range(4)}, long_lag)
    result = run_search(case, TABLES, channels)
    outcome = judge(result, parameters, False)
    assert outcome["found"], (parameters["subcarriers"], parameters["level"], parameters["snr_db"],
                              parameters["timing"], result["timing"], result["root"], result["agree"],
                              outcome["valid"], result["lag_index"])


def test_cells_found_over_input_levels():
    check_level_cell(LEVEL_EXAMPLE)
    for group in LEVEL_GROUPS:
        check_level_cell(level_parameters(LEVEL_SEED, group, 0, (0.0, 0.4)))


# Mean of v - x / 16, x8 - y / 16 and x6 - y / 64 on Gaussian noise of
# 500 LSB rms. Rounding halves upwards leaves +1/32 LSB on v and x8 and
# +1/128 on x6, the floor about -0.47 and -0.49.
OFFSET_LIMIT = 0.1


def scaling_offsets(scaled=None, long_lag=None):
    generator = np.random.default_rng(11)
    adc = np.clip(np.round(generator.normal(0.0, 500.0, (2, 1 << 18))), -2048, 2047).astype(np.int64)
    channel = Channel(*adc)
    full = (channel.full_in_phase, channel.full_quadrature)
    x8 = (channel.x8_in_phase, channel.x8_quadrature)
    x6 = (channel.x6_in_phase, channel.x6_quadrature)
    decimated = (channel.decimated_in_phase[4:], channel.decimated_quadrature[4:])
    if scaled is not None:
        full = tuple(scaled(samples) for samples in adc)
        x8 = tuple(scaled(samples) for samples in (channel.decimated_in_phase, channel.decimated_quadrature))
    if long_lag is not None:
        x6 = tuple(long_lag(samples) for samples in (channel.decimated_in_phase, channel.decimated_quadrature))
    offsets = {}
    for part in range(2):
        offsets[("v", part)] = float(np.mean(full[part] - adc[part] / 16))
        offsets[("x8", part)] = float(np.mean(x8[part][4:] - decimated[part] / 16))
        offsets[("x6", part)] = float(np.mean(x6[part][4:] - decimated[part] / 64))
    return offsets


def check_scaling_offsets(scaled=None, long_lag=None):
    offsets = scaling_offsets(scaled, long_lag)
    assert all(abs(offset) < OFFSET_LIMIT for offset in offsets.values()), offsets


def test_scaled_samples_have_no_offset():
    check_scaling_offsets()


def test_clean_cells_find_planted_cell():
    for name in ("prefix", "fullscale8", "reset_core", "reset_adc", "reset_apb", "workload", "backpressure"):
        check_planted_cell(result_of(name), CASES[name])
    check_exact_prefix(result_of("prefix"), CASES["prefix"])


def test_frequency_offsets_keep_position():
    for name in ("cfo07", "cfo10", "workload", "reset_adc", "reset_apb"):
        check_frequency_offset(result_of(name), CASES[name])


def test_multipath_finds_full_range_maximum():
    check_multipath(result_of("multipath"), CASES["multipath"])


def test_full_scale_does_not_saturate():
    check_full_scale(result_of("fullscale8"), CASES["fullscale8"])


def test_long_lag_plateau_and_window():
    for name in ("prefix", "fullscale8", "reset_core"):
        check_plateau(result_of(name), CASES[name])


def test_checks_fail_on_bad_input():
    wrong_tau = dict(CASES["prefix"], tau=CASES["prefix"]["tau"] + 5)
    expect_failure(check_planted_cell, result_of("prefix"), wrong_tau)
    expect_failure(check_exact_prefix, result_of("prefix"), wrong_tau)

    wrong_tau = dict(CASES["cfo07"], tau=CASES["cfo07"]["tau"] + 3)
    expect_failure(check_frequency_offset, result_of("cfo07"), wrong_tau)
    wrong_eps = dict(CASES["cfo07"], eps="0.6")
    expect_failure(check_frequency_offset, result_of("cfo07"), wrong_eps)

    shifted = dict(result_of("multipath"), offset2=result_of("multipath")["offset2"] + 1)
    expect_failure(check_multipath, shifted, CASES["multipath"])

    # the specification's default shifts clamp the peak energies of this stimulus
    default_shifts = dict(CASES["fullscale8"], half_frames=1, energy_shift=11, lag_shift=13)
    expect_failure(check_full_scale, run_search(default_shifts, TABLES), default_shifts)

    wrong_tau = dict(CASES["prefix"], tau=CASES["prefix"]["tau"] + 16 * 12)
    expect_failure(check_plateau, result_of("prefix"), wrong_tau)

    expect_failure(check_level_cell, LEVEL_EXAMPLE, floor_samples)
    expect_failure(check_scaling_offsets, floor_scaled, None)
    expect_failure(check_scaling_offsets, None, floor_samples)

    # an output start one pass-2 run later leaves no margin
    expect_failure(check_request_margin, result_of("prefix"), CASES["prefix"], OUTPUT_DELAY + 2048)

    # The old window with the long-lag samples of its time. Cell 17 of
    # (600, 25) is found after that window's decision by today's passes,
    # so it is no bad input.
    for cell in LTE_OLD_MISSES[1:]:
        expect_failure(check_lte_cells, [cell], OLD_WINDOW, floor_samples)


# The cases' own timings: the planted one, or the full-range maximum, which
# the generator refuses when the pass-2 prefixes or the centre would move it
def test_expected_timings():
    assert expected_timing(CASES["lowlevel"], result_of("lowlevel")) == planted_timing(CASES["lowlevel"])
    case = CASES["fourpath"]
    result = result_of("fourpath")
    timing = (ORIGIN_FULL + 16 * result["coarse"] + full_range_offset(result)) % HALF_FRAME_FULL
    assert expected_timing(case, result) == timing, (expected_timing(case, result), timing)
    expect_failure(full_range_timing, dict(case, tau=case["tau"] - 1500), result)
    expect_failure(full_range_timing, dict(case, tau=case["tau"] - 1000), result)


# ============================================================================
# Committed files
# ============================================================================

def test_committed_files_match_generator():
    folder = Path(tempfile.mkdtemp())
    write_tables(TABLES, folder)
    names = [f"pss_root{root}.memh" for root in ROOTS] + ["rotation.memh"]
    names += [f"{name}.memh" for name in DOWNLINK_CELLS]
    for name in names:
        committed = CASES_PATH / name
        assert committed.exists(), f"{committed} missing"
        assert committed.read_text() == (folder / name).read_text(), name
    for name, case in CASES.items():
        assert (CASES_PATH / f"{name}.case").read_text() == case_text(name, case, result_of(name)), name
        assert (CASES_PATH / f"{name}.report").read_text() == report_text(name, result_of(name)["words"]), name
        assert GENERATOR in (CASES_PATH / f"{name}.report").read_text().splitlines()[0]


LITERAL = re.compile(r"(-)?\s*\d+'s?d(\d+)")
TAP_ROW = re.compile(r"\d+'d(\d+)\s*:\s*taps\s*=\s*\{([^}]*)\}")


# Rows "tap : taps = {root 25 real, root 25 imaginary, root 29 real, root 29 imaginary}"
def rtl_coefficients(text):
    rows = {}
    for tap, literals in TAP_ROW.findall(text):
        rows[int(tap)] = [int(digits) * (-1 if sign else 1) for sign, digits in LITERAL.findall(literals)]
    return rows


def test_coefficients_match_rtl():
    assert COEFFICIENTS.exists(), f"{COEFFICIENTS} not found"
    rows = rtl_coefficients(COEFFICIENTS.read_text())
    assert sorted(rows) == list(range(TAPS)), "the RTL table does not list taps 0 to 127"
    real25, imag25 = pss_coefficients(25)
    real29, imag29 = pss_coefficients(29)
    for tap in range(TAPS):
        expected = [int(real25[tap]), int(imag25[tap]), int(real29[tap]), int(imag29[tap])]
        assert rows[tap] == expected, (tap, rows[tap], expected)


def test_coefficients_of_conjugate_roots():
    real29, imag29 = pss_coefficients(29)
    real34, imag34 = pss_coefficients(34)
    assert real34.tolist() == real29.tolist()
    assert imag34.tolist() == (-imag29).tolist()
    for root in ROOTS:
        real, imag = pss_coefficients(root)
        assert max(np.abs(real).max(), np.abs(imag).max()) == 7


# ============================================================================
# Runner without pytest
# ============================================================================

# A check that fails is still run and printed. It leaves the result passing
# only while the pending list holds a row model:NAME with a reason, and a
# row for a check that passes fails the result.
PENDING = Path(__file__).resolve().parent.parent / "tb" / "pending"


def open_checks(path=PENDING):
    rows = {}
    for line in path.read_text().splitlines():
        fields = line.split(None, 1)
        if fields and fields[0].startswith("model:"):
            assert len(fields) == 2, f"{path}: {fields[0]} has no reason"
            rows[fields[0][len("model:"):]] = fields[1]
    return rows


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    listed = open_checks()
    unknown = sorted(set(listed) - {name for name, _ in tests})
    passed = 0
    failed = 0
    missed = 0
    for name in unknown:
        failed += 1
        print(f"FAIL {PENDING.name} lists model:{name}, which is no check")
    for name, function in tests:
        begin = time.time()
        try:
            function()
        except AssertionError as error:
            if name in listed:
                missed += 1
                print(f"FAIL {name}: {error} (listed as open: {listed[name]})")
            else:
                failed += 1
                print(f"FAIL {name}: {error}")
            continue
        if name in listed:
            failed += 1
            print(f"FAIL {name} passes, but {PENDING.name} lists it as open")
            continue
        passed += 1
        print(f"PASS {name} ({time.time() - begin:.1f} s)")
    print(f"{passed} passed, {missed} failed and listed as open, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
