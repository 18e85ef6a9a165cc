# ============================================================================
# channel_model.py - bit-exact model of one channel partition
# ============================================================================

import numpy as np

from stimulus import ROOTS, pss_time_domain, round_half_away

HISTORY         = 9728
HALF_FRAME      = 9600
TAPS            = 128
SEGMENT         = 32
HALF_FRAME_FULL = 153600
ORIGIN_FULL     = 16 * HISTORY - 20
LAG_FULL        = 2048
PREFIX_FULL     = 144
CP_OFFSETS      = 32
CP_PREFIXES     = 70

CIC_RESPONSE = np.array([1, 3, 6, 10, 15, 21, 28, 36, 42, 46, 48,
                         48, 46, 42, 36, 28, 21, 15, 10, 6, 3, 1], dtype=np.int64)


# PSS coefficients, 4-bit signed I and Q
def pss_coefficients(root):
    reference = pss_time_domain(root, TAPS)
    largest = max(np.abs(reference.real).max(), np.abs(reference.imag).max())
    real = round_half_away(7.0 * reference.real / largest)
    imag = round_half_away(7.0 * reference.imag / largest)
    return real, imag


# CIC and half-band, one component
def decimate(samples):
    count = len(samples) // 8
    convolved = np.convolve(samples.astype(np.int64), CIC_RESPONSE)
    raw = convolved[8 * np.arange(count) + 7]
    raw = ((raw + (1 << 20)) & ((1 << 21) - 1)) - (1 << 20)
    cic = raw >> 9

    # decimated samples 0..3 are transient and never used
    output = np.zeros(count // 2, dtype=np.int64)
    n = np.arange(4, count // 2)
    raw = -cic[2 * n + 1] + 9 * cic[2 * n - 1] + 16 * cic[2 * n - 2] + 9 * cic[2 * n - 3] - cic[2 * n - 5]
    output[4:] = np.clip(raw >> 5, -2048, 2047)
    return output


# x6 from y, rounded to nearest and saturated to 6 bits
def long_lag_samples(decimated):
    return np.minimum((decimated + 32) >> 6, 31)


# One partition's streams, from its sample zero on
class Channel:
    def __init__(self, adc_in_phase, adc_quadrature):
        self.full_in_phase        = adc_in_phase >> 4
        self.full_quadrature      = adc_quadrature >> 4
        self.decimated_in_phase   = decimate(adc_in_phase)
        self.decimated_quadrature = decimate(adc_quadrature)
        self.x8_in_phase          = self.decimated_in_phase >> 4
        self.x8_quadrature        = self.decimated_quadrature >> 4
        self.x6_in_phase          = long_lag_samples(self.decimated_in_phase)
        self.x6_quadrature        = long_lag_samples(self.decimated_quadrature)

    # Energies of hypotheses g = 0 .. count - 1 for every root
    def energies(self, count, energy_shift):
        start = HISTORY
        assert start + count + TAPS - 1 <= len(self.x8_in_phase), "too few decimated samples"

        result = {}
        for root in ROOTS:
            real_coefficient, imag_coefficient = pss_coefficients(root)
            total = np.zeros(count, dtype=np.int64)
            for segment in range(TAPS // SEGMENT):
                real_sum = np.zeros(count, dtype=np.int64)
                imag_sum = np.zeros(count, dtype=np.int64)
                for tap in range(SEGMENT * segment, SEGMENT * (segment + 1)):
                    sample_in_phase   = self.x8_in_phase[start + tap:start + tap + count]
                    sample_quadrature = self.x8_quadrature[start + tap:start + tap + count]
                    real_sum += sample_in_phase * real_coefficient[tap] + sample_quadrature * imag_coefficient[tap]
                    imag_sum += sample_quadrature * real_coefficient[tap] - sample_in_phase * imag_coefficient[tap]
                total += real_sum * real_sum + imag_sum * imag_sum
            result[root] = np.minimum(65535, total >> energy_shift)
        return result

    # Long-lag metric of window starts p = S + g, g = 0 .. count - 1
    def long_lag(self, count, lag_shift):
        last = HISTORY + count + TAPS - 1
        assert last <= len(self.x6_in_phase), "too few decimated samples"

        current_in_phase   = self.x6_in_phase[HALF_FRAME:last]
        current_quadrature = self.x6_quadrature[HALF_FRAME:last]
        earlier_in_phase   = self.x6_in_phase[:last - HALF_FRAME]
        earlier_quadrature = self.x6_quadrature[:last - HALF_FRAME]
        product_real = current_in_phase * earlier_in_phase + current_quadrature * earlier_quadrature
        product_imag = current_quadrature * earlier_in_phase - current_in_phase * earlier_quadrature

        # moving sums over 128 products ending at p + 127
        sum_real = np.concatenate(([0], np.cumsum(product_real)))
        sum_imag = np.concatenate(([0], np.cumsum(product_imag)))
        window_first = np.arange(count) + HISTORY - HALF_FRAME
        moving_real = sum_real[window_first + TAPS] - sum_real[window_first]
        moving_imag = sum_imag[window_first + TAPS] - sum_imag[window_first]
        assert np.abs(moving_real).max() < (1 << 19)
        assert np.abs(moving_imag).max() < (1 << 19)
        return np.minimum(65535, (moving_real**2 + moving_imag**2) >> lag_shift)

    # Cyclic-prefix sums C_k for every offset over the prefixes at full-rate useful_starts
    def prefix_sums(self, useful_starts, offsets):
        window_first = useful_starts[:, None] + offsets[None, :] - PREFIX_FULL
        lowest = window_first.min()
        highest = window_first.max() + PREFIX_FULL + LAG_FULL
        assert lowest >= 0
        assert highest <= len(self.full_in_phase), "too few full-rate samples"

        early_in_phase   = self.full_in_phase[lowest:highest - LAG_FULL]
        early_quadrature = self.full_quadrature[lowest:highest - LAG_FULL]
        late_in_phase    = self.full_in_phase[lowest + LAG_FULL:highest]
        late_quadrature  = self.full_quadrature[lowest + LAG_FULL:highest]
        product_real = early_in_phase * late_in_phase + early_quadrature * late_quadrature
        product_imag = early_quadrature * late_in_phase - early_in_phase * late_quadrature

        sum_real = np.concatenate(([0], np.cumsum(product_real)))
        sum_imag = np.concatenate(([0], np.cumsum(product_imag)))
        first = window_first - lowest
        window_real = sum_real[first + PREFIX_FULL] - sum_real[first]
        window_imag = sum_imag[first + PREFIX_FULL] - sum_imag[first]
        total_real = window_real.sum(axis=0)
        total_imag = window_imag.sum(axis=0)
        assert np.abs(total_real).max() < (1 << 29)
        assert np.abs(total_imag).max() < (1 << 29)
        return total_real, total_imag
