#!/usr/bin/env python3
# ============================================================================
# start_rule.py : start of the bands under any symbol order
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from dmx_model import schedule

# Playing time that each band is sent in a random order
RANDOM_SAMPLES = 3000


def case_m5(release):
    """Two 64-point bands at CP 16, twelve symbols of band 0 ahead of the
    first of band 1, then the two bands in turn, 32 symbols each."""
    order = [0] * 12 + [1] + [0, 1] * 20 + [1] * 11
    sizes = (0, 0, 0, 0)
    cps = (16, 16, 16, 16)
    return schedule.simulate(schedule.in_order(order, sizes, cps), (0, 1), release=release)


def case_missing(count, release):
    """Bands 0 and 1 enabled at 64 points and CP 16, and only count symbols
    of band 0 sent."""
    sizes = (0, 0, 0, 0)
    cps = (16, 16, 16, 16)
    return schedule.simulate(schedule.in_order([0] * count, sizes, cps), (0, 1), release=release)


def random_case(generator, equal):
    if equal:
        sizes = (generator.randrange(4),) * 4
    else:
        sizes = tuple(generator.randrange(4) for _ in range(4))
    cps = tuple(generator.randint(16, 127) for _ in range(4))
    bits = generator.choice((2, 4, 6, 8))

    # Half of the orders are shuffled symbol by symbol, half are sent in
    # bursts of 1 to 16 symbols of one band.
    counts = [-(-RANDOM_SAMPLES // (schedule.POINTS[sizes[b]] + schedule.limited(sizes[b], cps[b])))
              for b in range(schedule.BANDS)]
    if generator.random() < 0.5:
        order = [b for b in range(schedule.BANDS) for _ in range(counts[b])]
        generator.shuffle(order)
    else:
        order = []
        left = list(counts)
        while any(left):
            band = generator.choice([b for b in range(schedule.BANDS) if left[b]])
            burst = min(left[band], generator.randint(1, 16))
            order += [band] * burst
            left[band] -= burst
    return sizes, cps, bits, order


def random_orders(count, seed):
    generator = random.Random(seed)
    cases = [random_case(generator, index % 2 == 1) for index in range(count)]
    rows = []
    for sizes, cps, bits, order in cases:
        symbols = schedule.in_order(order, sizes, cps, bits)
        rows.append((sizes, cps, bits, order,
                     schedule.simulate(symbols, range(schedule.BANDS), release="1.1"),
                     schedule.simulate(symbols, range(schedule.BANDS), release="1.2")))
    return rows


def describe(result):
    played = f"{sum(result.played)} of {sum(result.totals)} symbols played"
    if result.stopped:
        return f"stopped at cycle {result.cycles}, {played}"
    starts = " ".join(f"{s}{'*' if f else ''}" for s, f in zip(result.starts, result.full_starts) if s is not None)
    return f"{played}, starts {starts}, underruns {' '.join(str(u) for u in result.underruns)}"


def main():
    parser = argparse.ArgumentParser(description="Play symbol orders through the schedule model.")
    parser.add_argument("--random", type=int, default=200)
    parser.add_argument("--seed", type=int, default=12)
    arguments = parser.parse_args()
    failed = 0

    print("case M5, two 64-point bands at CP 16, 12 symbols of band 0 first (* started on a full ring)")
    for release in ("1.1", "1.2"):
        result = case_m5(release)
        print(f"  release {release}: {describe(result)}")
    if case_m5("1.2").stopped or not case_m5("1.1").stopped:
        failed += 1

    # Ten symbols leave the ring one short of full, so band 0 is expected to
    # wait for band 1, and the model reports the wait as a stop.
    print("bands 0 and 1 enabled at 64 points, CP 16, only band 0 sent")
    for count in (10, 11, 40):
        result = case_missing(count, "1.2")
        print(f"  release 1.2, {count:2d} symbols: {describe(result)}")
    if not case_missing(10, "1.2").stopped or not case_missing(11, "1.2").complete:
        failed += 1

    rows = random_orders(arguments.random, arguments.seed)
    print(f"{arguments.random} random orders of four bands, CP 16 to 127, {RANDOM_SAMPLES} samples a band, seed {arguments.seed}")
    for equal in (False, True):
        group = [row for index, row in enumerate(rows) if (index % 2 == 1) == equal]
        old_stops = sum(1 for row in group if row[4].stopped)
        new_stops = sum(1 for row in group if not row[5].complete)
        alone = sum(1 for row in group if any(row[5].full_starts))
        underruns = [sum(row[5].underruns) for row in group]
        label = "equal sizes" if equal else "mixed sizes"
        print(f"  {label}: {len(group)} orders, stopped under 1.1 {old_stops}, under 1.2 {new_stops}")
        print(f"    1.2: {alone} with a full-ring start, underruns per order "
              f"min {min(underruns)} median {sorted(underruns)[len(underruns) // 2]} max {max(underruns)}, "
              f"{sum(1 for u in underruns if u == 0)} with none")
        failed += new_stops
    for sizes, cps, bits, order, old, new in rows:
        if not new.complete:
            print(f"    stopped under 1.2: sizes {sizes} CP {cps} {bits} bits: {describe(new)}")

    print("PASS" if failed == 0 else f"FAIL: {failed} runs against the expected result")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
