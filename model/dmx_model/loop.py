# ============================================================================
# loop.py : egress, final clip and budget loop model
# ============================================================================

from dataclasses import dataclass, field
from typing import List

from . import bank

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

FRAME_MIN = 8
THRESHOLD_DELAY = 12
THRESHOLD_MAX = 32767
SUM_MAX = (1 << 24) - 1


@dataclass
class LoopConfig:
    thresholds: List[int] = field(default_factory=lambda: [THRESHOLD_MAX] * 4)
    margins: List[int] = field(default_factory=lambda: [0] * 4)
    frame_length: int = 1024
    final_clip: int = 8191
    step: int = 16
    minimum: int = 256
    loop_enable: bool = False


@dataclass
class Transmission:
    samples: List[int]
    thresholds: List[List[int]]
    frame_ends: List[int]
    band_sums: List[List[int]]
    final_sums: List[int]


# ----------------------------------------------------------------------------
# Final clip
# ----------------------------------------------------------------------------

def final_clip(value, limit):
    """Returns the 8-bit converter sample and the final excess of one sample."""
    clipped = bank.saturate(value, -limit, limit)
    return clipped >> 6, max(abs(value) - limit, 0)


def add_saturate(total, value):
    return min(total + value, SUM_MAX)


# ----------------------------------------------------------------------------
# Threshold law
# ----------------------------------------------------------------------------

def update_threshold(threshold, band_sum, final_sum, margin, step, minimum):
    quarter = final_sum >> 2
    total = add_saturate(band_sum, quarter)
    if total <= margin:
        return threshold
    if quarter > band_sum:
        return max(threshold - step, minimum)
    return min(threshold + step, THRESHOLD_MAX)


# ----------------------------------------------------------------------------
# Whole back end
# ----------------------------------------------------------------------------

def transmit(streams, config, syncs=(), playing=None, taps=bank.FILTER_TAPS):
    """Converter stream for four band streams that start with the output stream.

    syncs holds the band sample indices at which a frame sync starts a new
    frame. playing, if given, holds a four-bit mask per band sample index
    (band_playing in the cycle of that sample), otherwise every band plays.
    """
    length = max(config.frame_length, FRAME_MIN)
    syncs = set(syncs)
    thresholds = list(config.thresholds)
    pending = {}
    synthesis = bank.SynthesisBank(taps)

    samples = []
    history = []
    frame_ends = []
    band_history = []
    final_history = []

    position = 0
    band_sums = [0] * 4
    final_sum = 0

    for index, band_samples in enumerate(zip(*streams)):

        # threshold register, loaded at the end of the previous cycle
        if index > 0:
            mask = 0xF if playing is None else playing[index - 1]
            frame = pending.pop(index, None)
            for band in range(4):
                if not config.loop_enable or not (mask >> band) & 1:
                    thresholds[band] = config.thresholds[band]
                elif frame is not None:
                    thresholds[band] = update_threshold(
                        thresholds[band], frame[0][band], frame[1], config.margins[band],
                        config.step, config.minimum)
            if frame is not None:
                history.append(list(thresholds))

        # frame position
        current = 0 if index in syncs else position
        first = current == 0
        last = current >= length - 1
        position = 0 if last else current + 1

        # band clips
        clipped = []
        for band, sample in enumerate(band_samples):
            out, excess = bank.clip_sample(sample, thresholds[band])
            clipped.append(out)
            band_sums[band] = excess if first else add_saturate(band_sums[band], excess)

        # filter bank and final clip
        block_excess = 0
        for value in synthesis.push(clipped):
            out, excess = final_clip(value, config.final_clip)
            samples.append(out)
            block_excess += excess
        final_sum = min(block_excess, SUM_MAX) if first else add_saturate(final_sum, block_excess)

        if last:
            pending[index + THRESHOLD_DELAY] = (list(band_sums), final_sum)
            frame_ends.append(index)
            band_history.append(list(band_sums))
            final_history.append(final_sum)

    return Transmission(samples, history, frame_ends, band_history, final_history)
