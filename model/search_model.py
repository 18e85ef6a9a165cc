# ============================================================================
# search_model.py - bit-exact model of the top's search and report
# ============================================================================

import math

import numpy as np

from channel_model import (CP_OFFSETS, CP_PREFIXES, HALF_FRAME, HALF_FRAME_FULL, LAG_FULL,
                           ORIGIN_FULL, PREFIX_FULL, Channel)
from stimulus import ROOTS, adc_samples

SYNC           = 0xA5
CANDIDATES     = 8
WINDOW_BEFORE  = 127
WINDOW_AFTER   = 145
PASS_START     = (256, 10256)
PASS2_OFFSETS  = 128
PASS2_BACK     = 104
UPPER_FRACTION = (7, 8)

# full-rate samples that a pass can read after 16 g_s
PASS_SPAN_FULL = HALF_FRAME_FULL + 2 * 2208 + LAG_FULL + 512


# Useful-part starts of one half frame, relative to the centre
def grid_offsets():
    offsets = [0]
    for slot in range(10):
        for symbol in range(7):
            if (slot, symbol) != (9, 6):
                offsets.append(2208 + 15360 * slot + 2192 * symbol)
    return np.array(sorted(offsets), dtype=np.int64)


GRID = grid_offsets()


# The 70 consecutive grid prefixes whose first window starts at or after 16 g_s
def prefix_set(centre, base_offset, start_hypothesis):
    threshold = 16 * start_hypothesis
    first_half_frame = (threshold - centre) // HALF_FRAME_FULL - 1
    half_frames = first_half_frame + np.arange(4)
    starts = (centre + HALF_FRAME_FULL * half_frames[:, None] + GRID[None, :]).ravel()
    window_first = starts + base_offset - PREFIX_FULL
    first = np.flatnonzero(window_first >= threshold)[0]
    return starts[first:first + CP_PREFIXES]


def pass_start(half_frames, pass_number):
    return HALF_FRAME * half_frames + PASS_START[pass_number]


def ceil_log2(value):
    return (value - 1).bit_length()


def signed_field(value, width):
    return value & ((1 << width) - 1)


# Eight best (energy, h) per root, descending, later equal energies behind
def sort_candidates(energy):
    order = np.lexsort((np.arange(len(energy)), -energy))
    best = [(int(energy[index]), int(index)) for index in order[:CANDIDATES] if energy[index] > 0]
    best += [(0, 0)] * (CANDIDATES - len(best))
    return best


def decide(candidates, lag_index, before=WINDOW_BEFORE, after=WINDOW_AFTER):
    window = {(lag_index + delta) % HALF_FRAME for delta in range(-before, after + 1)}
    best = None
    for code, root in enumerate(ROOTS):
        for energy, index in candidates[root]:
            if index in window and (best is None or energy > best[0]):
                best = (energy, index, code)
    if best is not None:
        return best[1], best[2], 1

    overall = None
    for code, root in enumerate(ROOTS):
        energy = candidates[root][0][0]
        if overall is None or energy > overall[0]:
            overall = (energy, code)
    return lag_index, overall[1], 0


def phase_word(real, imag):
    angle = math.atan2(imag, real) * 32768 / math.pi
    phase = int(math.copysign(math.floor(abs(angle) + 0.5), angle))
    if phase == 32768:
        phase = -32768
    return phase


def strongest_offset(real, imag):
    metric = [int(r) * int(r) + int(i) * int(i) for r, i in zip(real, imag)]
    return metric.index(max(metric)), metric


# Highest offset whose power is at least 7/8 of the largest
def upper_offset(metric, fraction=UPPER_FRACTION):
    numerator, denominator = fraction
    largest = max(metric)
    return max(k for k, value in enumerate(metric) if denominator * value >= numerator * largest)


def sample_count(case):
    last_pass = pass_start(case["half_frames"], 1)
    return ORIGIN_FULL + 16 * last_pass + PASS_SPAN_FULL


def make_channels(case, tables):
    count = sample_count(case)
    samples = adc_samples(case, case["s_pause"], count, tables)
    enabled = [channel for channel in range(4) if (case["channel_enable"] >> channel) & 1]
    return {channel: Channel(*samples[channel]) for channel in enabled}


def prefix_metric(channels, starts, offsets):
    real = np.zeros(len(offsets), dtype=np.int64)
    imag = np.zeros(len(offsets), dtype=np.int64)
    for channel in channels.values():
        channel_real, channel_imag = channel.prefix_sums(starts, offsets)
        real += channel_real
        imag += channel_imag
    return real, imag


def run_pass(channels, centre, base_offset, step, start_hypothesis, count=CP_OFFSETS):
    starts = ORIGIN_FULL + prefix_set(centre, base_offset, start_hypothesis)
    offsets = base_offset + step * np.arange(count)
    real, imag = prefix_metric(channels, starts, offsets)
    peak, metric = strongest_offset(real, imag)
    return {"starts": starts, "offsets": offsets, "real": real, "imag": imag, "metric": metric,
            "peak": peak, "upper": upper_offset(metric), "valid": int(0 < peak < count - 1)}


def run_search(case, tables, channels=None, window=(WINDOW_BEFORE, WINDOW_AFTER)):
    half_frames = case["half_frames"]
    count = HALF_FRAME * half_frames
    if channels is None:
        channels = make_channels(case, tables)

    # energy accumulation
    shift = 2 + ceil_log2(half_frames)
    per_channel = [channel.energies(count, case["energy_shift"]) for channel in channels.values()]
    accumulated = {}
    saturation = 0
    for root in ROOTS:
        combined = sum(energies[root] for energies in per_channel)
        assert combined.max() < (1 << 18)
        shifted = (combined >> shift).reshape(half_frames, HALF_FRAME)
        total = shifted[0].copy()
        for half_frame in range(1, half_frames):
            total = total + shifted[half_frame]
            saturation |= int((total > 65535).any())
            total = np.minimum(total, 65535)
        accumulated[root] = total
    candidates = {root: sort_candidates(accumulated[root]) for root in ROOTS}

    # long-lag peak
    lag_sum = sum(channel.long_lag(count, case["lag_shift"]) for channel in channels.values())
    lag_position = int(np.argmax(lag_sum))
    lag_metric = int(lag_sum[lag_position])
    lag_index = lag_position % HALF_FRAME

    # decision
    coarse, root_code, agree = decide(candidates, lag_index, *window)
    centre = 16 * coarse

    # prefix passes
    first = run_pass(channels, centre, -128, 8, pass_start(half_frames, 0))
    offset1 = int(first["offsets"][first["peak"]])
    base2 = int(first["offsets"][first["upper"]]) - PASS2_BACK
    second = run_pass(channels, centre, base2, 1, pass_start(half_frames, 1), PASS2_OFFSETS)
    offset2 = int(second["offsets"][second["peak"]])
    phase = phase_word(int(second["real"][second["peak"]]), int(second["imag"][second["peak"]]))
    timing = (ORIGIN_FULL + centre + offset2) % HALF_FRAME_FULL

    # report words, timing_valid from pass 2 alone
    timing_valid = second["valid"]
    words = [0] * 29
    words[0] = ((SYNC << 24) | (root_code << 22) | (agree << 21)
                | (timing_valid << 20) | (saturation << 19)
                | (case["channel_enable"] << 6) | ((half_frames - 1) << 3))
    words[1] = (coarse << 18) | timing
    words[2] = ((second["valid"] << 29) | (first["valid"] << 28) | (first["peak"] << 23)
                | (second["peak"] << 16) | signed_field(phase, 16))
    words[3] = (signed_field(offset1, 9) << 16) | signed_field(offset2, 9)
    words[4] = (lag_metric << 14) | lag_index
    for code, root in enumerate(ROOTS):
        for rank, (energy, index) in enumerate(candidates[root]):
            words[5 + 8 * code + rank] = (code << 30) | (index << 16) | energy

    return {"words": words, "timing": timing, "coarse": coarse, "root": ROOTS[root_code],
            "agree": agree, "saturation": saturation, "phase": phase, "timing_valid": timing_valid,
            "offset1": offset1, "offset2": offset2, "first": first, "second": second,
            "lag_sum": lag_sum, "lag_index": lag_index, "lag_metric": lag_metric,
            "accumulated": accumulated, "candidates": candidates, "per_channel": per_channel,
            "channels": channels}
