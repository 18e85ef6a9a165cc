# ============================================================================
# lte_signal.py - LTE downlink cell and four received channels
# ============================================================================

import numpy as np

from stimulus import zadoff_chu

SYMBOL           = 2048
HALF_FRAME_FULL  = 153600
SLOT_FULL        = 15360
SYMBOLS_PER_SLOT = 7
SYMBOLS          = 70
PSS_USEFUL       = 13312
SYNC_EDGE        = 31
GUARD_EDGE       = 36
CELL_STREAM      = 0
CHANNEL_STREAM   = 1

# Interface
#   half_frame(seed, index, root, subcarriers)
#       153,600 complex samples of half frame `index` (any integer), slots 0 to
#       9, with the PSS useful part at sample PSS_USEFUL. Every data symbol has
#       unit mean power, and the PSS and SSS carry the same power per
#       subcarrier. subcarriers is 72, 200, 600 or 1200 (-36..36 to -600..600), DC empty.
#   cell(seed, count, root, subcarriers, timing, first)
#       complex samples f = first .. first + count - 1 of the cell whose PSS
#       useful parts start at f = timing modulo 153,600.
#   received(seed, count, timing, root, subcarriers, snr_db, offset, paths, rms)
#       list of four (I, Q) int64 arrays, samples f = 0 .. count - 1 from
#       sample zero, 12-bit signed. offset is the frequency offset in
#       subcarriers, paths a list of (delay in samples, real or complex gain)
#       normalised to unit total power, rms the complex rms of the signal in
#       LSB, snr_db the signal-to-noise ratio of every channel (None for no
#       noise). Each channel has its own uniform random carrier phase.
# The same seed always gives the same samples. The cell's data and the
# channels' phases and noise come from separate streams of that seed.


def symbol_starts():
    starts = []
    for slot in range(SYMBOLS // SYMBOLS_PER_SLOT):
        for symbol in range(SYMBOLS_PER_SLOT):
            prefix = 160 if symbol == 0 else 144
            first = SLOT_FULL * slot + (0 if symbol == 0 else 2208 + 2192 * (symbol - 1))
            starts.append((first, prefix))
    return starts


SYMBOL_STARTS = symbol_starts()
PSS_SYMBOL    = SYMBOLS_PER_SLOT - 1
SSS_SYMBOL    = SYMBOLS_PER_SLOT - 2


def data_subcarriers(subcarriers):
    if subcarriers not in (72, 200, 600, 1200):
        raise ValueError("subcarriers must be 72, 200, 600 or 1200")
    edge = subcarriers // 2
    return np.concatenate((np.arange(-edge, 0), np.arange(1, edge + 1)))


def half_frame(seed, index=0, root=34, subcarriers=600):
    generator = np.random.default_rng([seed, CELL_STREAM, index & 0xFFFFFFFF])
    carriers = data_subcarriers(subcarriers)

    # QPSK on every data subcarrier of every symbol
    bits = generator.integers(0, 2, size=(SYMBOLS, len(carriers), 2))
    spectrum = np.zeros((SYMBOLS, SYMBOL), dtype=np.complex128)
    spectrum[:, carriers % SYMBOL] = ((1 - 2 * bits[..., 0]) + 1j * (1 - 2 * bits[..., 1])) / np.sqrt(2)

    # PSS and SSS symbols, subcarriers 32 to 36 empty on each side
    central = carriers[np.abs(carriers) <= GUARD_EDGE] % SYMBOL
    spectrum[SSS_SYMBOL, central] = 0
    spectrum[PSS_SYMBOL, central] = 0
    pss_carriers, pss_sequence = zadoff_chu(root)
    spectrum[PSS_SYMBOL, pss_carriers % SYMBOL] = pss_sequence
    sss_carriers = np.concatenate((np.arange(-SYNC_EDGE, 0), np.arange(1, SYNC_EDGE + 1)))
    spectrum[SSS_SYMBOL, sss_carriers % SYMBOL] = 1 - 2 * generator.integers(0, 2, size=len(sss_carriers))

    useful = np.fft.ifft(spectrum, axis=1) * (SYMBOL / np.sqrt(len(carriers)))

    samples = np.empty(HALF_FRAME_FULL, dtype=np.complex128)
    for symbol, (first, prefix) in enumerate(SYMBOL_STARTS):
        samples[first:first + prefix] = useful[symbol, SYMBOL - prefix:]
        samples[first + prefix:first + prefix + SYMBOL] = useful[symbol]
    return samples


def cell(seed, count, root=34, subcarriers=600, timing=PSS_USEFUL, first=0):
    position = np.arange(first, first + count, dtype=np.int64) - timing + PSS_USEFUL
    index = position // HALF_FRAME_FULL
    within = position % HALF_FRAME_FULL

    samples = np.empty(count, dtype=np.complex128)
    for number in np.unique(index):
        selected = index == number
        samples[selected] = half_frame(seed, int(number), root, subcarriers)[within[selected]]
    return samples


def received(seed, count, timing, root=34, subcarriers=600, snr_db=None, offset=0.0,
             paths=((0, 1.0),), rms=500.0):
    longest = max(delay for delay, _ in paths)
    clean = cell(seed, count + longest, root, subcarriers, timing, -longest)

    # paths, unit total power
    power = sum(abs(gain) ** 2 for _, gain in paths)
    signal = np.zeros(count, dtype=np.complex128)
    for delay, gain in paths:
        signal += gain * clean[longest - delay:longest - delay + count]
    signal /= np.sqrt(power)

    # frequency offset from sample zero
    signal *= np.exp(2j * np.pi * offset * np.arange(count) / SYMBOL)

    generator = np.random.default_rng([seed, CHANNEL_STREAM])
    phases = generator.uniform(0.0, 2.0 * np.pi, size=4)
    channels = []
    for channel in range(4):
        antenna = signal * np.exp(1j * phases[channel])
        if snr_db is not None:
            deviation = np.sqrt(0.5 * 10.0 ** (-snr_db / 10.0))
            noise = generator.normal(0.0, deviation, size=(2, count))
            antenna = antenna + noise[0] + 1j * noise[1]
        antenna = antenna * rms
        in_phase = np.clip(np.rint(antenna.real), -2048, 2047).astype(np.int64)
        quadrature = np.clip(np.rint(antenna.imag), -2048, 2047).astype(np.int64)
        channels.append((in_phase, quadrature))
    return channels
