#!/usr/bin/env python3
# ============================================================================
# test_model.py : back end model checks against floating point
# ============================================================================

import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from dmx_model import bank, loop  # noqa: E402

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def gaussian_streams(rng, count, rms):
    streams = []
    for level in rms:
        values = rng.normal(0, level, (count, 2)).round().clip(-32767, 32767).astype(int)
        streams.append([(int(i), int(q)) for i, q in values])
    return streams


# ----------------------------------------------------------------------------
# Band clip
# ----------------------------------------------------------------------------

out, excess = bank.band_clip([(-32768, 32767), (100, -100), (0, 0), (5000, -7000)], 4000)
check(out == [(-4000, 4000), (100, -100), (0, 0), (4000, -4000)], "band clip values")
check(excess == [28768 + 28767, 0, 0, 1000 + 3000], "band clip excess, |-32768| = 32768")
check(bank.band_clip([(-32768, 0)], 32767) == ([(-32767, 0)], [1]), "band clip at the largest threshold")

# ----------------------------------------------------------------------------
# Final clip
# ----------------------------------------------------------------------------

check(loop.final_clip(-8192, 8191) == (-128, 1), "final clip of -8192")
check(loop.final_clip(8191, 8191) == (127, 0), "final clip of 8191")
check(loop.final_clip(-65, 8191) == (-2, 0), "final clip truncates toward minus infinity")
check(loop.final_clip(3000, 2500) == (39, 500), "final clip limit and excess")

# ----------------------------------------------------------------------------
# Threshold law
# ----------------------------------------------------------------------------

check(loop.update_threshold(1000, 40, 160, 0, 16, 256) == 1016, "law raises on a tie of E_b and E_f / 4")
check(loop.update_threshold(1000, 39, 160, 0, 16, 256) == 984, "law lowers when the final clip dominates")
check(loop.update_threshold(1000, 40, 160, 80, 16, 256) == 1000, "law holds at S_b = margin")
check(loop.update_threshold(260, 0, 400, 0, 16, 256) == 256, "law stops at the lowest threshold")
check(loop.update_threshold(32760, 500, 0, 0, 16, 256) == 32767, "law stops at 32767")

# ----------------------------------------------------------------------------
# Filter bank against floating point
# ----------------------------------------------------------------------------

rng = np.random.default_rng(7)
for taps in range(bank.TAPS_MIN, bank.TAPS_MAX + 1):
    streams = gaussian_streams(rng, 400, [2000, 4000, 5500, 7000])
    fixed = np.array(bank.synthesis_bank(streams, taps))
    h = np.array(bank.prototype(taps)) / (1 << bank.COEFFICIENT_BITS)
    reference = bank.synthesis_float(streams, h)
    inside = np.abs(reference) < bank.SAMPLE_MAX - 4
    error = np.abs(fixed - reference)[inside]
    check(error.max() <= 3.0, f"{taps} taps: bit-exact bank within 3 LSB of floating point "
                              f"(max {error.max():.2f}, mean {np.mean(fixed - reference):.2f})")

# channel placement: a constant on band k is a tone at (k + 1/2) fs / 8
for band in range(4):
    streams = [[(0, 0)] * 512 for _ in range(4)]
    streams[band] = [(8000, 0)] * 512
    y = np.array(bank.synthesis_bank(streams))[1024:]
    spectrum = np.abs(np.fft.rfft(y * np.hanning(len(y))))
    peak = np.argmax(spectrum) / len(y)
    check(abs(peak - (band + 0.5) / 8) < 2 / len(y), f"band {band} tone at {peak:.4f} fs")

# ----------------------------------------------------------------------------
# Channel responses of the quantized prototype
# ----------------------------------------------------------------------------

for taps in range(bank.TAPS_MIN, bank.TAPS_MAX + 1):
    figures = bank.channel_responses(taps)
    text = ", ".join(f"{key} {value:.1f}" for key, value in figures.items())
    print(f"      {taps} taps: {text}")
    check(figures["adjacent_centre_db"] < -45 and max(figures["image_2_db"], figures["image_3_db"],
                                                      figures["image_4_db"]) < -45,
          f"{taps} taps: images and adjacent channel centre below -45 dB")

# ----------------------------------------------------------------------------
# Loop convergence from both ends of the threshold range
# ----------------------------------------------------------------------------

# Every state with S_b <= margin is a fixed point of the law, so the two
# starts may settle at different thresholds. Each must leave the range ends
# and stop drifting.
streams = gaussian_streams(np.random.default_rng(11), 80000, [3000, 4500, 6000, 7000])
for start in (32767, 256):
    config = loop.LoopConfig(thresholds=[start] * 4, margins=[20000] * 4, frame_length=256,
                             final_clip=5000, step=255, minimum=256, loop_enable=True)
    result = loop.transmit(streams, config)
    history = np.array(result.thresholds)
    drift = np.abs(history[-20:].mean(axis=0) - history[-40:-20].mean(axis=0))
    sums = np.minimum(np.array(result.band_sums) + (np.array(result.final_sums) >> 2)[:, None],
                      loop.SUM_MAX)
    print(f"      start {start}: last thresholds {result.thresholds[-1]}, drift {drift.round()}, "
          f"median S_b {np.median(sums[-60:], axis=0)}")
    check(history[-60:].min() > 256 and history[-60:].max() < 32767,
          f"start {start}: loop leaves the range ends")
    check(np.all(drift <= 2 * config.step), f"start {start}: thresholds settle within two steps")

print(f"{len(failures)} failures")
sys.exit(1 if failures else 0)
