#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : IFFT unit test vectors from the model
# ============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from dmx_model import ifft  # noqa: E402

SIZES = (64, 128, 256, 512)


def word16(value):
    return value & 0xFFFF


def sample32(sample):
    return (word16(sample[0]) << 16) | word16(sample[1])


def full_range(points, rng):
    values = rng.integers(-32768, 32768, size=(points, 2))
    return [(int(i), int(q)) for i, q in values]


def extreme(points, rng):
    choices = np.array([-32768, 32767, -32767, 0])
    values = rng.choice(choices, size=(points, 2))
    return [(int(i), int(q)) for i, q in values]


# ----------------------------------------------------------------------------
# Symbol list
# ----------------------------------------------------------------------------

def de_bruijn_sizes():
    # Every ordered pair of sizes once, back to back
    order = [0]
    used = set()
    while len(used) < 16:
        for nxt in (3, 2, 1, 0):
            if (order[-1], nxt) not in used:
                used.add((order[-1], nxt))
                order.append(nxt)
                break
    return order


def build_symbols(rng):
    symbols = []

    def add(code, spectrum, gap=0, hold_rate=0.0):
        symbols.append({
            "size": code,
            "band": int(rng.integers(0, 4)),
            "cp": int(rng.integers(0, 128)),
            "slot": int(rng.integers(0, 1024)),
            "spectrum": spectrum,
            "gap": gap,
            "hold_rate": hold_rate,
        })

    for code in de_bruijn_sizes():
        add(code, ifft.random_qam(SIZES[code], rng))

    # The most symbols in flight
    for _ in range(12):
        add(0, ifft.random_qam(64, rng))

    for code in range(4):
        add(code, ifft.constant_payload(SIZES[code]), gap=int(rng.integers(0, 3)))
    add(3, ifft.constant_payload(512, -3825), gap=0)

    for code in de_bruijn_sizes():
        add(code, full_range(SIZES[code], rng), gap=int(rng.integers(0, 2)), hold_rate=0.05)

    for code in range(4):
        add(code, extreme(SIZES[code], rng), gap=int(rng.integers(0, 4)), hold_rate=0.1)

    # A gap long enough for the clock gate to close
    add(3, ifft.random_qam(512, rng), gap=200)

    for _ in range(24):
        code = int(rng.integers(0, 4))
        gap = int(rng.choice([0, 0, 1, 2, 5, 17, 40]))
        add(code, ifft.random_qam(SIZES[code], rng), gap=gap, hold_rate=0.15)

    return symbols


# ----------------------------------------------------------------------------
# Group stream and expected outputs
# ----------------------------------------------------------------------------

def stimulus_lines(symbols, rng):
    lines = []
    idle = (0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0)
    for symbol in symbols:
        lines += [idle] * symbol["gap"]
        points = SIZES[symbol["size"]]
        spectrum = symbol["spectrum"]
        half = points // 2
        groups = points // 4
        for group in range(groups):
            if group > 0:
                while rng.random() < symbol["hold_rate"]:
                    lines.append(idle)
            k = 2 * group
            lines.append((1, int(group == 0), int(group == groups - 1), symbol["band"],
                          symbol["size"], symbol["cp"], symbol["slot"],
                          sample32(spectrum[k]), sample32(spectrum[k + half]),
                          sample32(spectrum[k + 1]), sample32(spectrum[k + 1 + half])))
    lines += [idle] * 400
    return lines


def pack_stimulus(line):
    valid, first, last, band, size, cp, slot, u0, l0, u1, l1 = line
    control = (valid << 23) | (first << 22) | (last << 21) | (band << 19) | (size << 17) \
        | (cp << 10) | slot
    return "%06x%08x%08x%08x%08x" % (control, u0, l0, u1, l1)


def expected_lines(symbols):
    lines = []
    for symbol in symbols:
        points = SIZES[symbol["size"]]
        pairs = ifft.ifft_pairs(symbol["spectrum"], points)
        for w, (upper, lower) in enumerate(pairs):
            control = (int(w == 0) << 15) | (int(w == points // 2 - 1) << 14) \
                | (symbol["band"] << 12) | (symbol["size"] << 10) | symbol["slot"]
            lines.append("%04x%08x%08x" % (control, sample32(upper), sample32(lower)))
    return lines


def main():
    parser = argparse.ArgumentParser(description="write IFFT unit test vectors")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    rng = np.random.default_rng(options.seed)
    symbols = build_symbols(rng)
    stimulus = stimulus_lines(symbols, rng)
    expected = expected_lines(symbols)

    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "stimulus.hex"), "w") as handle:
        handle.write("\n".join(pack_stimulus(line) for line in stimulus) + "\n")
    with open(os.path.join(options.out, "expected.hex"), "w") as handle:
        handle.write("\n".join(expected) + "\n")
    with open(os.path.join(options.out, "vectors.svh"), "w") as handle:
        handle.write("localparam int STIMULUS_LINES = %d;\n" % len(stimulus))
        handle.write("localparam int EXPECTED_LINES = %d;\n" % len(expected))
        handle.write("localparam int SYMBOLS = %d;\n" % len(symbols))
        handle.write("localparam int LATENCY = %d;\n" % ifft.LATENCY)
        handle.write("localparam int FIRST_GAP = %d;\n" % symbols[0]["gap"])
    print("%d symbols, %d group cycles, %d output cycles"
          % (len(symbols), len(stimulus), len(expected)))


if __name__ == "__main__":
    main()
