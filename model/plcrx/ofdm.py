# ============================================================================
# ofdm.py : integer FFT, channel estimator and demapper
# ============================================================================

import math

import numpy as np

WINDOW = 128
BITS_PER_CARRIER = {0: 1, 1: 2, 2: 3}
POINTS = {0: 2, 1: 4, 2: 8}

# 8PSK metric rotation by 67.5 degrees and the 45-degree step, in 1/32768
COS_67 = 12540
SIN_67 = 30274
HALF_SQRT2 = 23170


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def preamble_signs():
    register = 0x7F
    signs = []
    for _ in range(WINDOW):
        bit = ((register >> 6) ^ (register >> 5)) & 1
        signs.append(-1 if bit else 1)
        register = ((register << 1) & 0x7F) | bit
    return signs


PREAMBLE_SIGNS = preamble_signs()


def gray(value):
    return value ^ (value >> 1)


def gray_inverse(value):
    result = 0
    while value:
        result ^= value
        value >>= 1
    return result


def bits_to_delta(bits, mod):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return gray_inverse(value) * (8 // POINTS[mod])


def used_carriers(tonemap):
    return [j for j in range(WINDOW) if (tonemap >> j) & 1]


def values_per_symbol(tonemap, mod, freq_diff):
    used = len(used_carriers(tonemap))
    carriers = max(0, used - 1) if freq_diff else used
    return carriers * BITS_PER_CARRIER[mod]


# ----------------------------------------------------------------------------
# Fixed-point FFT
# ----------------------------------------------------------------------------

def _round_half_up(value):
    return int(math.floor(value + 0.5))


def twiddles(size):
    real = np.array([_round_half_up(32767 * math.cos(2 * math.pi * k / size))
                     for k in range(size // 2)], dtype=np.int64)
    imag = np.array([-_round_half_up(32767 * math.sin(2 * math.pi * k / size))
                     for k in range(size // 2)], dtype=np.int64)
    return real, imag


_TWIDDLES = {256: twiddles(256), 512: twiddles(512)}


def bit_reverse(index, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


class FftReport:
    def __init__(self):
        self.saturated = 0
        self.peak = 0


def fft_fixed(real, imag, shifts, report=None):
    """Radix-2 DIF transform; returns the spectrum in natural bin order."""
    size = len(real)
    stages = size.bit_length() - 1
    re = np.array(real, dtype=np.int64)
    im = np.array(imag, dtype=np.int64)
    w_re, w_im = _TWIDDLES[size]
    for stage in range(stages):
        shift = (shifts >> stage) & 1
        span = size >> (stage + 1)
        groups = size // (2 * span)
        re = re.reshape(groups, 2, span)
        im = im.reshape(groups, 2, span)
        top_re, top_im = re[:, 0, :], im[:, 0, :]
        bot_re, bot_im = re[:, 1, :], im[:, 1, :]
        k = np.arange(span) << stage
        wr, wi = w_re[k], w_im[k]
        sum_re = (top_re + bot_re) >> shift
        sum_im = (top_im + bot_im) >> shift
        dr = top_re - bot_re
        di = top_im - bot_im
        prod_re = (dr * wr - di * wi) >> (15 + shift)
        prod_im = (dr * wi + di * wr) >> (15 + shift)
        out = np.stack([sum_re, prod_re], axis=1), np.stack([sum_im, prod_im], axis=1)
        if report is not None:
            for part in out:
                report.peak = max(report.peak, int(np.max(np.abs(part))))
                report.saturated += int(np.count_nonzero((part > 32767) | (part < -32768)))
        re = np.clip(out[0], -32768, 32767).reshape(size)
        im = np.clip(out[1], -32768, 32767).reshape(size)
    order = np.array([bit_reverse(k, stages) for k in range(size)])
    return re[order], im[order]


def window_bins(first_bin, size):
    return [(first_bin + j) % size for j in range(WINDOW)]


# ----------------------------------------------------------------------------
# Channel estimator
# ----------------------------------------------------------------------------

def mag12(i_part, q_part):
    a, b = abs(i_part), abs(q_part)
    return max(a, b) + (min(a, b) >> 1)


class Estimate:
    """Estimate words of one channel: H, weight and phase per window carrier."""

    def __init__(self):
        self.h_i = [0] * WINDOW
        self.h_q = [0] * WINDOW
        self.weight = [0] * WINDOW
        self.phase = [0] * WINDOW

    def preamble(self, y_i, y_q, first, est_shift, weight_shift):
        for j in range(WINDOW):
            sign = PREAMBLE_SIGNS[j]
            add_i = (sign * y_i[j]) >> est_shift
            add_q = (sign * y_q[j]) >> est_shift
            if first:
                self.h_i[j] = sat(add_i, 12)
                self.h_q[j] = sat(add_q, 12)
            else:
                self.h_i[j] = sat(self.h_i[j] + add_i, 12)
                self.h_q[j] = sat(self.h_q[j] + add_q, 12)
            self.weight[j] = min(31, mag12(self.h_i[j], self.h_q[j]) >> weight_shift)
            self.phase[j] = 0

    def word(self, j):
        return ((self.phase[j] & 7) << 29) | ((self.weight[j] & 31) << 24) | \
            ((self.h_q[j] & 0xFFF) << 12) | (self.h_i[j] & 0xFFF)


# ----------------------------------------------------------------------------
# Demapper
# ----------------------------------------------------------------------------

def rotate(z_re, z_im, phase):
    """Rotate by -phase x 45 degrees: 90-degree steps first, then 45."""
    for _ in range((phase >> 1) & 3):
        z_re, z_im = z_im, -z_re
    if phase & 1:
        z_re, z_im = ((z_re + z_im) * HALF_SQRT2) >> 15, ((z_im - z_re) * HALF_SQRT2) >> 15
    return z_re, z_im


def metrics(z_re, z_im, mod):
    if mod == 0:
        return [-z_re]
    if mod == 1:
        return [-(z_re + z_im), z_im - z_re]
    a = ((COS_67 * z_re) >> 15) + ((SIN_67 * z_im) >> 15)
    b = ((COS_67 * z_im) >> 15) - ((SIN_67 * z_re) >> 15)
    return [-a, b, abs(a) - abs(b)]


def soft_value(metric, weight, soft_shift):
    magnitude = min(7, (abs(metric) * weight) >> soft_shift)
    return -magnitude if metric < 0 else magnitude


def sector(z_re, z_im):
    """Nearest multiple of 45 degrees and the margin to a sector edge."""
    if z_re == 0 and z_im == 0:
        return 0, 0.0
    angle = math.degrees(math.atan2(z_im, z_re))
    steps = angle / 45.0
    nearest = math.floor(steps + 0.5)
    margin = 22.5 - abs(steps - nearest) * 45.0
    return nearest % 8, margin


class DemapStats:
    def __init__(self):
        self.products = []
        self.phase_margin = 180.0
        self.values = 0


def demap_symbol(y_i, y_q, estimate, tonemap, mod, reference, soft_shift, stats=None,
                 track_phase=True):
    """Soft values of one data symbol, and the phase update of its carriers.

    reference is "coherent", "time" or "freq".
    """
    used = used_carriers(tonemap)
    values = []
    previous = None
    for j in used:
        yi, yq = y_i[j], y_q[j]
        if reference == "freq":
            if previous is None:
                previous = (yi, yq)
                continue
            ri, rq = previous
            previous = (yi, yq)
        else:
            ri, rq = estimate.h_i[j], estimate.h_q[j]
        z_re = yi * ri + yq * rq
        z_im = yq * ri - yi * rq
        if reference == "time":
            z_re, z_im = rotate(z_re, z_im, estimate.phase[j])
        weight = estimate.weight[j]
        for metric in metrics(z_re, z_im, mod):
            values.append(soft_value(metric, weight, soft_shift))
            if stats is not None:
                stats.products.append(abs(metric) * weight)
    for j in used:
        hi, hq = estimate.h_i[j], estimate.h_q[j]
        z_re = y_i[j] * hi + y_q[j] * hq
        z_im = y_q[j] * hi - y_i[j] * hq
        phase, margin = sector(z_re, z_im)
        estimate.phase[j] = phase
        if stats is not None and track_phase:
            stats.phase_margin = min(stats.phase_margin, margin)
    if stats is not None:
        stats.values += len(values)
    return values
