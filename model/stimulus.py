# ============================================================================
# stimulus.py - simulated cell, channel and ADC samples
# ============================================================================

from fractions import Fraction

import numpy as np

HALF_FRAME_FULL = 153600
FRAME_FULL      = 2 * HALF_FRAME_FULL
SYMBOL_FULL     = 2048
PSS_PEAK        = 1536
ROTATION_PEAK   = 2047
ROTATION_SIZE   = 1024
NOISE_SALT      = 0x6E6F6973
UNITY           = 16
ROOTS           = (25, 29, 34)
PSS_USEFUL      = 13312
PATH_STREAM     = 2

# LTE downlink cells, each a table of two half frames
DOWNLINK_CELLS = {
    "downlink":   dict(seed=34063, root=34, subcarriers=600, rms=500),
    "downlink20": dict(seed=20611, root=34, subcarriers=1200, rms=213.6),
    "fourpath":   dict(seed=29417, root=29, subcarriers=72, rms=500,
                       paths=((0, 0.78), (33, 0.93), (67, 0.32), (96, 1.0))),
}

MASK32 = 0xFFFFFFFF


# Hash
def lowbias32(value):
    value = np.asarray(value, dtype=np.uint64)
    value = value ^ (value >> np.uint64(16))
    value = (value * np.uint64(0x7FEB352D)) & np.uint64(MASK32)
    value = value ^ (value >> np.uint64(15))
    value = (value * np.uint64(0x846CA68B)) & np.uint64(MASK32)
    value = value ^ (value >> np.uint64(16))
    return value


def to_u32(value):
    return (np.asarray(value, dtype=np.int64) & MASK32).astype(np.uint64)


def mix(first, second, third):
    first  = to_u32(first)
    second = to_u32(second)
    third  = to_u32(third)
    return lowbias32(first ^ lowbias32(second ^ lowbias32(third)))


def round_half_away(value):
    value = np.asarray(value, dtype=np.float64)
    return (np.sign(value) * np.floor(np.abs(value) + 0.5)).astype(np.int64)


# Zadoff-Chu sequence on subcarriers -31..-1, 1..31
def zadoff_chu(root):
    index = np.arange(62)
    exponent = np.where(index <= 30, index * (index + 1), (index + 1) * (index + 2))
    sequence = np.exp(-1j * np.pi * root * exponent / 63.0)
    subcarrier = np.where(index <= 30, index - 31, index - 30)
    return subcarrier, sequence


def pss_time_domain(root, length):
    subcarrier, sequence = zadoff_chu(root)
    sample = np.arange(length)
    phase = 2.0 * np.pi * np.outer(sample, subcarrier) / length
    return np.exp(1j * phase) @ sequence


# Stimulus tables
def pss_table(root):
    signal = pss_time_domain(root, SYMBOL_FULL)
    largest = max(np.abs(signal.real).max(), np.abs(signal.imag).max())
    in_phase   = round_half_away(PSS_PEAK * signal.real / largest)
    quadrature = round_half_away(PSS_PEAK * signal.imag / largest)
    return in_phase, quadrature


# Half frames 0 and 1 of the cell, PSS useful part of the first at PSS_USEFUL
def downlink_table(seed, root, subcarriers, rms, paths=None):
    from lte_signal import half_frame

    signal = np.concatenate([half_frame(seed, index, root, subcarriers) for index in (0, 1)])

    # The table repeats every frame, so each path is a circular delay. The
    # paths get random phases and unit total power.
    if paths is not None:
        phases = np.random.default_rng([seed, PATH_STREAM]).uniform(0.0, 2.0 * np.pi, size=len(paths))
        faded = np.zeros_like(signal)
        for (delay, amplitude), phase in zip(paths, phases):
            faded += amplitude * np.exp(1j * phase) * np.roll(signal, delay)
        signal = faded / np.sqrt(sum(amplitude ** 2 for _, amplitude in paths))

    signal = rms * signal
    in_phase   = np.clip(round_half_away(signal.real), -2048, 2047)
    quadrature = np.clip(round_half_away(signal.imag), -2048, 2047)
    return in_phase, quadrature


def rotation_table():
    angle = 2.0 * np.pi * np.arange(ROTATION_SIZE) / ROTATION_SIZE
    cosine = round_half_away(ROTATION_PEAK * np.cos(angle))
    sine   = round_half_away(ROTATION_PEAK * np.sin(angle))
    return cosine, sine


# Half-frame layout: symbol id offset and useful sample for every r
def half_frame_layout():
    symbol = np.zeros(HALF_FRAME_FULL, dtype=np.int64)
    sample = np.zeros(HALF_FRAME_FULL, dtype=np.int64)
    is_pss = np.zeros(HALF_FRAME_FULL, dtype=bool)

    sample[:SYMBOL_FULL] = np.arange(SYMBOL_FULL)
    is_pss[:SYMBOL_FULL] = True
    position = SYMBOL_FULL

    for slot in range(10):
        for symbol_in_slot in range(7):
            prefix = 160 if symbol_in_slot == 0 else 144
            prefix_range = slice(position, position + prefix)
            sample[prefix_range] = SYMBOL_FULL - prefix + np.arange(prefix)
            position += prefix

            # the last prefix belongs to the next half frame's PSS
            if (slot, symbol_in_slot) == (9, 6):
                is_pss[prefix_range] = True
                continue

            symbol_id = 1 + 7 * slot + symbol_in_slot
            symbol[prefix_range] = symbol_id
            useful_range = slice(position, position + SYMBOL_FULL)
            symbol[useful_range] = symbol_id
            sample[useful_range] = np.arange(SYMBOL_FULL)
            position += SYMBOL_FULL

    assert position == HALF_FRAME_FULL
    return symbol, sample, is_pss


LAYOUT = half_frame_layout()


# Cell signal without channel
def cell_signal(bench_index, root, tau, case_seed, tables):
    symbol, sample, is_pss = LAYOUT
    pss_in_phase, pss_quadrature = tables[root]

    relative = np.asarray(bench_index, dtype=np.int64) - tau
    position = relative % HALF_FRAME_FULL
    half_frame = relative // HALF_FRAME_FULL

    useful = sample[position]
    symbol_id = half_frame * 70 + symbol[position]
    hashed = mix(case_seed, symbol_id, useful).astype(np.int64)
    in_phase   = (hashed & 0x3FF) - 512
    quadrature = ((hashed >> 10) & 0x3FF) - 512

    pss = is_pss[position]
    in_phase   = np.where(pss, pss_in_phase[useful], in_phase)
    quadrature = np.where(pss, pss_quadrature[useful], quadrature)
    return in_phase, quadrature


# A downlink cell repeats its table every frame
def downlink_signal(bench_index, tau, table):
    in_phase, quadrature = table
    position = (np.asarray(bench_index, dtype=np.int64) - tau + PSS_USEFUL) % FRAME_FULL
    return in_phase[position], quadrature[position]


def cell_of(case, bench_index, tables):
    if "table" in case:
        return downlink_signal(bench_index, case["tau"], tables[case["table"]])
    return cell_signal(bench_index, case["root"], case["tau"], case["case_seed"], tables)


def frequency_step(eps_text):
    exact = Fraction(eps_text) * 2**32 / SYMBOL_FULL
    magnitude = int(abs(exact) + Fraction(1, 2))
    step = magnitude if exact >= 0 else -magnitude
    return step & MASK32


# ADC samples of every channel for bench indices first .. first + count - 1
def adc_samples(case, first, count, tables):
    bench_index = np.arange(first, first + count, dtype=np.int64)

    # paths
    path_in_phase   = np.zeros(count, dtype=np.int64)
    path_quadrature = np.zeros(count, dtype=np.int64)
    for delay, gain in case["paths"]:
        in_phase, quadrature = cell_of(case, bench_index - delay, tables)
        path_in_phase   += gain * in_phase
        path_quadrature += gain * quadrature
    path_in_phase   >>= 4
    path_quadrature >>= 4

    cosine, sine = tables["rotation"]
    step = frequency_step(case["eps"])
    phases = case.get("phases", (0, 0, 0, 0))

    samples = []
    for channel in range(4):

        # frequency offset and carrier phase
        phase = (bench_index * step + phases[channel]) & MASK32
        index = phase >> 22
        cosine_s = cosine[index]
        sine_s   = sine[index]
        rotated_in_phase   = (path_in_phase * cosine_s - path_quadrature * sine_s) >> 11
        rotated_quadrature = (path_in_phase * sine_s + path_quadrature * cosine_s) >> 11

        # antenna gain
        gain = case["gains"][channel]
        signal_in_phase   = (rotated_in_phase * gain) >> 4
        signal_quadrature = (rotated_quadrature * gain) >> 4

        # noise
        hashed = mix(case["noise_seed"] + channel, bench_index, NOISE_SALT).astype(np.int64)
        noise_in_phase   = (((hashed & 0xFFF) - 2048) * case["noise_amp"]) >> 11
        noise_quadrature = ((((hashed >> 12) & 0xFFF) - 2048) * case["noise_amp"]) >> 11

        adc_in_phase   = np.clip(signal_in_phase + noise_in_phase, -2048, 2047)
        adc_quadrature = np.clip(signal_quadrature + noise_quadrature, -2048, 2047)
        samples.append((adc_in_phase, adc_quadrature))
    return samples


def make_tables():
    tables = {root: pss_table(root) for root in ROOTS}
    tables["rotation"] = rotation_table()
    for name, parameters in DOWNLINK_CELLS.items():
        tables[name] = downlink_table(**parameters)
    return tables
