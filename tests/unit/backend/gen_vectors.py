#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : back end stimulus and expected results
# ============================================================================

# The vectors are written into the build folder at run time and are not kept
# in the repository.

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from dmx_model import loop  # noqa: E402

RESET_RELEASE = 16
STREAM_START = 64
TAIL = 16
EXTRA_EDGES = 160


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

CASES = {
    "open": dict(
        samples=600, rms=[2000, 4000, 5500, 7000],
        config=loop.LoopConfig(thresholds=[9000, 12000, 20000, 32767], margins=[0] * 4,
                               frame_length=64, final_clip=4000, step=16, minimum=256,
                               loop_enable=False)),
    "loop_down": dict(
        samples=1500, rms=[3000, 4500, 6000, 7000],
        config=loop.LoopConfig(thresholds=[32767] * 4, margins=[3000, 3000, 6000, 6000],
                               frame_length=32, final_clip=3000, step=255, minimum=256,
                               loop_enable=True)),
    "loop_up": dict(
        samples=1500, rms=[3000, 4500, 6000, 7000],
        config=loop.LoopConfig(thresholds=[300, 256, 1000, 5000], margins=[4000, 4000, 8000, 8000],
                               frame_length=40, final_clip=6000, step=200, minimum=256,
                               loop_enable=True)),
    "saturate": dict(
        samples=6500, rms=[7000, 6000, 7000, 7000],
        config=loop.LoopConfig(thresholds=[256, 2000, 32767, 32767], margins=[1000] * 4,
                               frame_length=2000, final_clip=200, step=50, minimum=256,
                               loop_enable=True)),
    "stop": dict(
        samples=1000, rms=[4000, 4000, 4000, 4000], stop={1: 400}, silent=[3],
        config=loop.LoopConfig(thresholds=[8000] * 4, margins=[1000] * 4,
                               frame_length=0, final_clip=2560, step=100, minimum=1000,
                               loop_enable=True)),
}


def band_streams(rng, count, rms):
    streams = []
    for level in rms:
        values = rng.normal(0, level, (count, 2)).round()
        extremes = rng.random((count, 2)) < 0.002
        values[extremes] = rng.choice([-32768, 32767], size=int(extremes.sum()))
        values = values.clip(-32768, 32767).astype(int)
        streams.append([(int(i), int(q)) for i, q in values])
    return streams


def strobe_edge(sample, phase):
    """Core edge at which the strobe pin rises for a frame start at sample."""
    edge = STREAM_START + 4 * sample
    return edge - {0: 4, 1: 3, 2: 6, 3: 5}[phase]


# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------

def write(path, lines):
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--taps", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    case = CASES[args.case]
    config = case["config"]
    rng = np.random.default_rng(args.seed)
    count = case["samples"] + TAIL
    streams = band_streams(rng, count, case["rms"])

    # stopped and silent bands send zeros
    playing = [0xF] * count
    for band in case.get("silent", []):
        streams[band] = [(0, 0)] * count
        playing = [mask & ~(1 << band) for mask in playing]
    for band, stop in case.get("stop", {}).items():
        streams[band] = streams[band][:stop] + [(0, 0)] * (count - stop)
        playing = playing[:stop] + [mask & ~(1 << band) for mask in playing[stop:]]

    # frame syncs, one in each core phase
    syncs = []
    sample = 50
    for phase in range(8):
        sample += int(rng.integers(30, 120))
        if sample >= case["samples"] - 20:
            break
        syncs.append((sample, phase % 4))

    edges = STREAM_START + 4 * count + EXTRA_EDGES
    strobe = [0] * edges
    for sample, phase in syncs:
        strobe[strobe_edge(sample, phase)] |= 1
    for edge in rng.choice(np.arange(40, edges - 8), size=12, replace=False):
        strobe[int(edge)] |= 2
    for edge in rng.choice(np.arange(40, edges - 8), size=20, replace=False):
        strobe[int(edge)] |= 4
    level = np.clip(np.cumsum(rng.integers(-2, 3, edges)) + 16, 0, 31).astype(int)

    result = loop.transmit(streams, config, syncs=[s for s, _ in syncs], playing=playing,
                           taps=args.taps)

    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    words = (list(config.thresholds) + list(config.margins)
             + [config.frame_length, config.final_clip, config.step, config.minimum,
                int(config.loop_enable), count, len(result.thresholds),
                len(result.frame_ends), edges, STREAM_START, RESET_RELEASE])
    write(out / "config.hex", [f"{w:08x}" for w in words])
    write(out / "band.hex", ["".join(f"{i & 0xffff:04x}{q & 0xffff:04x}"
                                     for i, q in reversed(block))
                             for block in zip(*streams)])
    write(out / "playing.hex", [f"{m:x}" for m in playing])
    samples = result.samples
    write(out / "expect.hex", [f"{samples[k] & 0xff:02x}{samples[k + 1] & 0xff:02x}"
                               for k in range(0, len(samples), 2)])
    write(out / "thresholds.hex", ["".join(f"{t:04x}" for t in reversed(row))
                                   for row in result.thresholds] or ["0"])
    write(out / "frame_ends.hex", [f"{e:08x}" for e in result.frame_ends] or ["0"])
    write(out / "strobe.hex", [f"{s:x}" for s in strobe])
    write(out / "level.hex", [f"{int(v):02x}" for v in level])

    phases = sorted({p for _, p in syncs})
    print(f"case {args.case}: {count} samples, {len(result.frame_ends)} frames, "
          f"{len(syncs)} syncs in phases {phases}, final thresholds "
          f"{result.thresholds[-1] if result.thresholds else config.thresholds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
