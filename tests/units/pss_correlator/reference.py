#!/usr/bin/env python3
# ============================================================================
# reference.py - PSS correlator stimulus and expected energies
# ============================================================================

import argparse

import numpy as np

HISTORY    = 9728
HALF_FRAME = 9600
TAPS       = 128
SEGMENT    = 32
ROOTS      = (25, 29, 34)


# Specification Section 4.5, here through an inverse FFT
def reference_taps(root):
    spectrum = np.zeros(TAPS, dtype=complex)
    for index in range(62):
        if index < 31:
            phase = np.pi * root * index * (index + 1) / 63.0
            subcarrier = index - 31
        else:
            phase = np.pi * root * (index + 1) * (index + 2) / 63.0
            subcarrier = index - 30
        spectrum[subcarrier % TAPS] = np.exp(-1j * phase)
    reference = TAPS * np.fft.ifft(spectrum)
    largest = max(np.abs(reference.real).max(), np.abs(reference.imag).max())
    scaled = 7.0 * reference / largest
    real = np.sign(scaled.real) * np.floor(np.abs(scaled.real) + 0.5)
    imag = np.sign(scaled.imag) * np.floor(np.abs(scaled.imag) + 0.5)
    return real.astype(np.int64), imag.astype(np.int64)


largest = {"sum": 0, "total": 0}


def energy(window_real, window_imag, taps, shift):
    real_taps, imag_taps = taps
    total = 0
    for start in range(0, TAPS, SEGMENT):
        part = slice(start, start + SEGMENT)
        real_sum = int(np.sum(window_real[part] * real_taps[part] + window_imag[part] * imag_taps[part]))
        imag_sum = int(np.sum(window_imag[part] * real_taps[part] - window_real[part] * imag_taps[part]))
        total += real_sum * real_sum + imag_sum * imag_sum
        largest["sum"] = max(largest["sum"], abs(real_sum), abs(imag_sum))
    largest["total"] = max(largest["total"], total)
    return min(65535, total >> shift)


# x8 samples of one case, numbered from first
def stimulus(kind, count, seed, taps):
    generator = np.random.default_rng(seed)
    if kind == "random":
        real = generator.integers(-128, 128, count)
        imag = generator.integers(-128, 128, count)
    elif kind == "pss":
        # root 29 every 300 samples, rotated slowly, with noise
        real_taps, imag_taps = taps[29]
        position = np.arange(count)
        rotation = np.exp(2j * np.pi * 0.002 * position)
        signal = np.zeros(count, dtype=complex)
        for start in range(17, count - TAPS, 300):
            signal[start:start + TAPS] += (real_taps + 1j * imag_taps)
        signal = 14.0 * signal * rotation
        noise = generator.normal(0.0, 6.0, count) + 1j * generator.normal(0.0, 6.0, count)
        real = np.clip(np.floor(signal.real + noise.real), -128, 127).astype(np.int64)
        imag = np.clip(np.floor(signal.imag + noise.imag), -128, 127).astype(np.int64)
    elif kind == "extreme":
        # full scale with the signs of root 29, the largest segment sums
        real_taps, imag_taps = taps[29]
        position = np.arange(count) % TAPS
        real = np.where(real_taps[position] >= 0, 127, -128)
        imag = np.where(imag_taps[position] >= 0, 127, -128)
        real[generator.integers(0, count, count // 8)] = -128
    else:
        raise SystemExit(f"unknown stimulus {kind}")
    return real.astype(np.int64), imag.astype(np.int64)


def main():
    parser = argparse.ArgumentParser(description="PSS correlator unit test vectors")
    parser.add_argument("--kind", required=True)
    parser.add_argument("--first", type=int, required=True, help="number of the first sample")
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--frames", type=int, default=0, help="half_frames field, N - 1")
    parser.add_argument("--shift", type=int, default=11)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--samples", required=True)
    parser.add_argument("--expected", required=True)
    arguments = parser.parse_args()

    taps = {root: reference_taps(root) for root in ROOTS}
    real, imag = stimulus(arguments.kind, arguments.count, arguments.seed, taps)

    with open(arguments.samples, "w") as stream:
        for sample_real, sample_imag in zip(real, imag):
            stream.write(f"{(int(sample_real) & 0xFF):02x}{(int(sample_imag) & 0xFF):02x}\n")

    # hypotheses whose window is computed when sample n is written
    first_hypothesis = HISTORY + TAPS - 1
    expected = 0
    with open(arguments.expected, "w") as stream:
        for offset in range(TAPS - 1, arguments.count):
            number = arguments.first + offset
            position = number - first_hypothesis
            if not 0 <= position < HALF_FRAME * (arguments.frames + 1):
                continue
            window = slice(offset - TAPS + 1, offset + 1)
            energies = [energy(real[window], imag[window], taps[root], arguments.shift) for root in ROOTS]
            word = number << 62 | (position % HALF_FRAME) << 48 | energies[0] << 32 | energies[1] << 16 | energies[2]
            stream.write(f"{word:020x}\n")
            expected += 1
    print(f"{arguments.kind}: {arguments.count} samples from {arguments.first}, {expected} hypotheses, "
          f"largest segment sum {largest['sum']}, largest energy {largest['total']}")


if __name__ == "__main__":
    main()
