#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : front end testbench vectors from the model
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from dmx_model import frontend  # noqa: E402


# ----------------------------------------------------------------------------
# Test cases
# ----------------------------------------------------------------------------

def case_mixed(generator):
    table = frontend.random_table(generator.randrange(1 << 30))
    sizes = [generator.randrange(4) for _ in range(4)]
    cps = [generator.randrange(128) for _ in range(4)]
    symbols = []
    for _ in range(40):
        roll = generator.random()
        if roll < 0.7:
            offset = 0
        elif roll < 0.85:
            offset = generator.randint(1, 10)
        else:
            offset = -generator.randint(1, 20)
        symbols.append((generator.randrange(4), offset))
    symbols[-1] = (symbols[-1][0], 0)
    settings = {"gap": 30, "grant_delay": 8, "table_rate": 10}
    return table, [1, 1, 1, 1], sizes, cps, symbols, [], [], settings


def case_backpressure(generator):
    table = [(8 << 8) | generator.randrange(256) for _ in range(frontend.TABLE_ENTRIES)]
    sizes = [3, 3, 3, 3]
    cps = [32, 32, 32, 32]
    symbols = [(generator.randrange(4), 0) for _ in range(12)]
    settings = {"gap": 0, "grant_delay": 600, "table_rate": 5, "min_blocked": 1000}
    return table, [1, 1, 1, 1], sizes, cps, symbols, [], [], settings


def case_drops(generator):
    table = frontend.random_table(generator.randrange(1 << 30), max_bits=8)
    sizes = [0, 1, 0, 1]
    cps = [5, 100, 16, 0]
    symbols = []
    for _ in range(40):
        offset = generator.choice([0, 0, 0, 3, -4])
        symbols.append((generator.randrange(4), offset))
    symbols[-1] = (symbols[-1][0], 0)
    enable = [1, 1, 0, 1]
    requests = sum(1 for band, _ in symbols if enable[band])
    withdrawn = sorted(generator.sample(range(requests - 1), 6))
    leading = [(generator.randrange(256), 1, 0) for _ in range(9)]
    settings = {"gap": 20, "grant_delay": 6, "table_rate": 10}
    return table, enable, sizes, cps, symbols, withdrawn, leading, settings


def case_dense(generator):
    table = [(2 << 8) | generator.randrange(256) for _ in range(frontend.TABLE_ENTRIES)]
    sizes = [0, 0, 0, 0]
    cps = [16, 16, 16, 16]
    symbols = [(index % 4, 0) for index in range(200)]
    settings = {"gap": 0, "grant_delay": 0, "table_rate": 0, "max_span": 4 * 200 * 18}
    return table, [1, 1, 1, 1], sizes, cps, symbols, [], [], settings


def case_edges(generator):
    table = []
    for band, bits in enumerate([8, None, 0, 1]):
        for _ in range(frontend.BAND_ENTRIES):
            count = generator.randint(0, 9) if bits is None else bits
            table.append((count << 8) | generator.randrange(256))
    sizes = [0, 0, 0, 1]
    cps = [16, 17, 0, 127]
    symbols = [(generator.randrange(4), generator.choice([0, 1, 1, 2, -1])) for _ in range(60)]
    symbols[-1] = (symbols[-1][0], 0)
    settings = {"gap": 75, "grant_delay": 3, "table_rate": 10}
    return table, [1, 1, 1, 1], sizes, cps, symbols, [], [], settings


CASES = {
    "edges": case_edges,
    "mixed": case_mixed,
    "backpressure": case_backpressure,
    "drops": case_drops,
    "dense": case_dense,
}


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def word32(value):
    return value & 0xFFFFFFFF


def point_word(point):
    i_value, q_value = point
    return ((i_value & 0xFFFF) << 16) | (q_value & 0xFFFF)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    error = frontend.constellation_error()
    if error != 0:
        sys.exit(f"model levels differ from the floating-point grid by {error}")

    generator = random.Random(f"{arguments.case}:{arguments.seed}")
    table, enable, sizes, cps, symbols, withdrawn, leading, settings = \
        CASES[arguments.case](generator)

    payload = leading + frontend.build_payload(symbols, table, sizes, generator.randrange(1 << 30))
    withdrawn_indices = set()
    ordinal = 0
    for index, (band, _) in enumerate(symbols):
        if enable[band]:
            if ordinal in withdrawn:
                withdrawn_indices.add(index)
            ordinal += 1
    mapped, counters = frontend.run_front_end(payload, table, enable, sizes, cps, withdrawn_indices)

    expected = []
    for symbol in mapped:
        symbol_groups = frontend.groups(symbol)
        for number, group in enumerate(symbol_groups):
            tag = (
                (int(number == 0) << 12)
                | (int(number == len(symbol_groups) - 1) << 11)
                | (symbol["band"] << 9)
                | (symbol["size"] << 7)
                | symbol["cp"]
            )
            words = [tag] + [point_word(point) for point in group]
            expected.append("".join(f"{word32(word):08x}" for word in words))

    total_bytes = len(payload)
    timeout = 200000 + 64 * total_bytes + 4 * len(expected) * (settings["grant_delay"] + 8)
    config = [
        total_bytes,
        len(expected),
        len(mapped),
        sum(bit << band for band, bit in enumerate(enable)),
        sum(size << (2 * band) for band, size in enumerate(sizes)),
        *cps,
        *counters["drops"],
        *counters["short"],
        *counters["long"],
        settings["gap"],
        settings["grant_delay"],
        settings["table_rate"],
        timeout,
        settings.get("min_blocked", 0),
        settings.get("max_span", 0),
        len(withdrawn),
        *withdrawn,
    ]

    os.makedirs(arguments.out, exist_ok=True)
    write_lines(os.path.join(arguments.out, "config.hex"), [f"{word32(value):08x}" for value in config])
    write_lines(os.path.join(arguments.out, "payload.hex"),
                [f"{(sos << 10) | (band << 8) | byte:03x}" for byte, band, sos in payload])
    write_lines(os.path.join(arguments.out, "table.hex"), [f"{entry:04x}" for entry in table])
    write_lines(os.path.join(arguments.out, "expect.hex"), expected or ["0" * 40])

    print(f"{arguments.case}: {total_bytes} bytes, {len(mapped)} symbols, {len(expected)} groups, "
          f"drops {counters['drops']}, short {counters['short']}, long {counters['long']}")


if __name__ == "__main__":
    main()
