# ============================================================================
# bank.py : band clip and synthesis filter bank model
# ============================================================================

import numpy as np

# ----------------------------------------------------------------------------
# Fixed-point constants
# ----------------------------------------------------------------------------

ROTATION_BITS = 12
COS_PI_4 = 2896
COS_PI_8 = 3784
SIN_PI_8 = 1567

COEFFICIENT_BITS = 9
KAISER_BETA = 4.0
OUTPUT_SHIFT = COEFFICIENT_BITS + 2
ACCUMULATOR_WIDTH = 32
BRANCH_WIDTH = 19

TAPS_MIN = 3
TAPS_MAX = 6
FILTER_TAPS = 3
BRANCHES = 8
BANDS = 4

SAMPLE_MAX = 8191
SAMPLE_MIN = -8192


def saturate(value, low, high):
    return max(low, min(high, value))


def wrap(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# ----------------------------------------------------------------------------
# Band clip
# ----------------------------------------------------------------------------

def clip_component(value, threshold):
    clipped = saturate(value, -threshold, threshold)
    excess = max(abs(value) - threshold, 0)
    return clipped, excess


def clip_sample(sample, threshold):
    i_out, i_excess = clip_component(sample[0], threshold)
    q_out, q_excess = clip_component(sample[1], threshold)
    return (i_out, q_out), i_excess + q_excess


def band_clip(samples, threshold):
    """Clip a list of (I, Q) samples. threshold is a number or a list per sample."""
    out = []
    excess = []
    for index, sample in enumerate(samples):
        level = threshold[index] if isinstance(threshold, (list, tuple)) else threshold
        clipped, extra = clip_sample(sample, level)
        out.append(clipped)
        excess.append(extra)
    return out, excess


# ----------------------------------------------------------------------------
# Prototype filter
# ----------------------------------------------------------------------------

def prototype_float(taps):
    length = BRANCHES * taps
    n = np.arange(length)
    centre = (length - 1) / 2
    h = np.kaiser(length, KAISER_BETA) * np.sinc((n - centre) / BRANCHES)
    return h * BRANCHES / h.sum()


def prototype(taps):
    return [int(round(value)) for value in prototype_float(taps) * (1 << COEFFICIENT_BITS)]


def branch_coefficients(taps):
    """coefficients[r][l] = h[8 l + r]"""
    h = prototype(taps)
    return [[h[BRANCHES * tap + branch] for tap in range(taps)] for branch in range(BRANCHES)]


# ----------------------------------------------------------------------------
# Branch formation (bit-exact)
# ----------------------------------------------------------------------------

def rotate(constant, value):
    return (constant * value) >> ROTATION_BITS


def branch_inputs(samples):
    """samples: four (I, Q) band samples. Returns the eight real branch inputs."""
    (i0, q0), (i1, q1), (i2, q2), (i3, q3) = samples

    # first stage: four-point sums and pi/4 rotations
    v0 = i0 + i1 + i2 + i3
    v4 = -q0 + q1 - q2 + q3
    v2 = rotate(COS_PI_4, i0 - q0 - i1 - q1 - i2 + q2 + i3 + q3)
    v6 = rotate(COS_PI_4, -(i0 + q0 - i1 + q1 - i2 - q2 + i3 - q3))
    r0, m0 = i0, q0
    r1, m1 = rotate(COS_PI_4, i1 - q1), rotate(COS_PI_4, i1 + q1)
    r2, m2 = -q2, i2
    r3, m3 = rotate(COS_PI_4, -(i3 + q3)), rotate(COS_PI_4, i3 - q3)

    # second stage: odd outputs and pi/8 rotations
    re1, im1 = r0 + r1 + r2 + r3, m0 + m1 + m2 + m3
    re3, im3 = r0 - m1 - r2 + m3, m0 + r1 - m2 - r3
    re5, im5 = r0 - r1 + r2 - r3, m0 - m1 + m2 - m3
    re7, im7 = r0 + m1 - r2 - m3, m0 - r1 - m2 + r3
    v1 = (COS_PI_8 * re1 - SIN_PI_8 * im1) >> ROTATION_BITS
    v3 = (SIN_PI_8 * re3 - COS_PI_8 * im3) >> ROTATION_BITS
    v5 = (-SIN_PI_8 * re5 - COS_PI_8 * im5) >> ROTATION_BITS
    v7 = (-COS_PI_8 * re7 - SIN_PI_8 * im7) >> ROTATION_BITS
    return [v0, v1, v2, v3, v4, v5, v6, v7]


# ----------------------------------------------------------------------------
# Synthesis filter bank (bit-exact)
# ----------------------------------------------------------------------------

class SynthesisBank:
    """Streaming bank. The first block pushed has index 0 (even)."""

    def __init__(self, taps=FILTER_TAPS):
        if not TAPS_MIN <= taps <= TAPS_MAX:
            raise ValueError("FILTER_TAPS must be 3 to 6")
        self.taps = taps
        self.coefficients = branch_coefficients(taps)
        self.history = [[0] * taps for _ in range(BRANCHES)]
        self.index = 0

    def push(self, samples):
        inputs = branch_inputs(samples)
        odd = self.index & 1
        self.index += 1
        block = []
        for branch in range(BRANCHES):
            line = self.history[branch]
            line.insert(0, inputs[branch])
            line.pop()
            total = sum(c * v for c, v in zip(self.coefficients[branch], line))
            total = wrap(total, ACCUMULATOR_WIDTH)
            if odd:
                total = ~total
            block.append(saturate(total >> OUTPUT_SHIFT, SAMPLE_MIN, SAMPLE_MAX))
        return block


def synthesis_bank(streams, taps=FILTER_TAPS):
    """streams: four lists of (I, Q), aligned per div4 cycle. Returns y[8m + r]."""
    bank = SynthesisBank(taps)
    out = []
    for samples in zip(*streams):
        out.extend(bank.push(samples))
    return out


# ----------------------------------------------------------------------------
# Floating-point reference and channel responses
# ----------------------------------------------------------------------------

def synthesis_float(streams, h):
    """y[n] = Re(sum_k exp(j pi (2k+1) n / 8) sum_m x_k[m] h[n - 8m]) / 4"""
    length = len(streams[0]) * BRANCHES
    n = np.arange(length)
    y = np.zeros(length)
    for band, stream in enumerate(streams):
        x = np.array([complex(i, q) for i, q in stream])
        upsampled = np.zeros(length, dtype=complex)
        upsampled[::BRANCHES] = x
        filtered = np.convolve(upsampled, h)[:length]
        y += np.real(np.exp(1j * np.pi * (2 * band + 1) * n / BRANCHES) * filtered)
    return y / 4


def magnitude_db(h, frequencies):
    n = np.arange(len(h))
    response = np.abs(np.exp(-2j * np.pi * np.outer(frequencies, n)) @ np.asarray(h, dtype=float))
    return 20 * np.log10(np.maximum(response / np.sum(h), 1e-12))


def channel_responses(taps):
    """Figures of the quantized prototype, frequencies in units of fs."""
    h = np.array(prototype(taps), dtype=float)
    spacing = 1 / BRANCHES
    half = spacing / 2
    passband = magnitude_db(h, np.linspace(0, 0.75 * half, 400))
    edge = magnitude_db(h, np.array([half]))[0]
    adjacent = magnitude_db(h, np.linspace(1.5 * half, 1.5 * spacing, 400))
    adjacent_centre = magnitude_db(h, np.array([spacing]))[0]
    images = []
    for offset in (2, 3, 4):
        band = np.linspace(offset * spacing - half, min(offset * spacing + half, 0.5), 400)
        images.append(magnitude_db(h, band).max())
    return {
        "passband_ripple_db": float(passband.max() - passband.min()),
        "edge_db": float(edge),
        "adjacent_worst_db": float(adjacent.max()),
        "adjacent_centre_db": float(adjacent_centre),
        "image_2_db": float(images[0]),
        "image_3_db": float(images[1]),
        "image_4_db": float(images[2]),
    }
