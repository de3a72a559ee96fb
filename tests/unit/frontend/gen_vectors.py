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


# Every band at one load and size, symbols back to back in band order and
# the grant in the cycle after the request. The stream starts after the
# table load and the source sends a byte every core cycle, which keeps the
# FIFO ahead from the first symbol, so every symbol is held to N/4 + 2.
RATE_SYMBOLS = {0: 48, 1: 32, 2: 20, 3: 16}


def rate_case(size_code, bits):
    def case(generator):
        table = [(bits << 8) | generator.randrange(256) for _ in range(frontend.TABLE_ENTRIES)]
        symbols = [(index % 4, 0) for index in range(RATE_SYMBOLS[size_code])]
        settings = {"gap": 0, "grant_delay": 0, "table_rate": 0, "rate_check": 1}
        return table, [1, 1, 1, 1], [size_code] * 4, [16] * 4, symbols, [], [], settings
    return case


# Bands 0 and 1 at 4 bits switch between two configurations at random div4
# cycles during the stream. Each symbol carries the bytes of one of the two
# sizes, so the other size gives a short or a long symbol.
def case_reconfig(generator):
    table = [(4 << 8) | generator.randrange(256) for _ in range(frontend.TABLE_ENTRIES)]
    sizes = [0, 1, 2, 0]
    cps = [13, 40, 70, 8]
    second_sizes = [1, 0, 2, 0]
    second_cps = [23, 9, 70, 8]
    symbols = [(0 if generator.random() < 0.6 else 1, 0) for _ in range(150)]
    choices = [generator.randrange(2) for _ in symbols]

    # The last symbol carries the bytes of the larger size, because a short
    # symbol with no start word behind it waits for its bits for ever.
    symbols[-1] = (0, 0)
    choices[-1] = int(second_sizes[0] > sizes[0])
    settings = {"gap": 0, "grant_delay": 0, "table_rate": 0, "switch_max": 40, "min_close": 10,
                "second_sizes": second_sizes, "second_cps": second_cps, "choices": choices}
    return table, [1, 1, 1, 1], sizes, cps, symbols, [], [], settings


CASES = {
    "edges": case_edges,
    "mixed": case_mixed,
    "backpressure": case_backpressure,
    "drops": case_drops,
    "dense": case_dense,
    "reconfig": case_reconfig,
}

for rate_size in range(4):
    for rate_bits in range(9):
        CASES[f"rate{64 << rate_size}_{rate_bits}"] = rate_case(rate_size, rate_bits)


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


def group_lines(symbol):
    symbol_groups = frontend.groups(symbol)
    lines = []
    for number, group in enumerate(symbol_groups):
        tag = (
            (int(number == 0) << 12)
            | (int(number == len(symbol_groups) - 1) << 11)
            | (symbol["band"] << 9)
            | (symbol["size"] << 7)
            | symbol["cp"]
        )
        words = [tag] + [point_word(point) for point in group]
        lines.append("".join(f"{word32(word):08x}" for word in words))
    return lines


def switched_stream(symbols, table, enable, configurations, choices, seed):
    """Payload for symbols of either configuration, with the groups and the
    short and long counts of each symbol under both configurations."""
    generator = random.Random(seed)
    payload = []
    expected = []
    counts = []
    for (band, _), choice in zip(symbols, choices):
        size_code = configurations[choice][0][band]
        data = [(generator.randrange(256), band, int(position == 0))
                for position in range(frontend.exact_bytes(table, band, size_code))]
        payload += data
        flags = 0
        for sizes, cps in configurations:
            mapped, counters = frontend.run_front_end(data, table, enable, sizes, cps)
            expected += group_lines(mapped[0])
            flags = (flags << 8) | (counters["short"][band] << 4) | counters["long"][band]
        counts.append(flags)
    return payload, expected, counts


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
    second_sizes = settings.get("second_sizes", sizes)
    second_cps = settings.get("second_cps", cps)

    # Switched configurations
    counts = []
    if settings.get("switch_max", 0):
        configurations = [(sizes, cps), (second_sizes, second_cps)]
        payload, expected, counts = switched_stream(symbols, table, enable, configurations,
                                                    settings["choices"], generator.randrange(1 << 30))
        mapped = symbols
        counters = {"drops": [0] * 4, "short": [0] * 4, "long": [0] * 4}

    # Fixed configuration
    else:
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
            expected += group_lines(symbol)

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
        settings.get("rate_check", 0),
        settings.get("switch_max", 0),
        sum(size << (2 * band) for band, size in enumerate(second_sizes)),
        *second_cps,
        settings.get("min_close", 0),
        len(withdrawn),
        *withdrawn,
    ]

    os.makedirs(arguments.out, exist_ok=True)
    write_lines(os.path.join(arguments.out, "config.hex"), [f"{word32(value):08x}" for value in config])
    write_lines(os.path.join(arguments.out, "payload.hex"),
                [f"{(sos << 10) | (band << 8) | byte:03x}" for byte, band, sos in payload])
    write_lines(os.path.join(arguments.out, "table.hex"), [f"{entry:04x}" for entry in table])
    write_lines(os.path.join(arguments.out, "expect.hex"), expected or ["0" * 40])
    write_lines(os.path.join(arguments.out, "counts.hex"), [f"{flags:04x}" for flags in counts] or ["0000"])

    print(f"{arguments.case}: {total_bytes} bytes, {len(mapped)} symbols, {len(expected)} groups, "
          f"drops {counters['drops']}, short {counters['short']}, long {counters['long']}")


if __name__ == "__main__":
    main()
