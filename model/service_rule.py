#!/usr/bin/env python3
# ============================================================================
# service_rule.py : band mixes through the schedule model
# ============================================================================

import argparse
import itertools
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from dmx_model import schedule

HORIZON = 8000


def play(sizes, cps, bits, release):
    order = schedule.playing_order(sizes, cps, HORIZON)
    symbols = schedule.in_order(order, sizes, cps, bits)
    return schedule.simulate(symbols, range(schedule.BANDS), release=release)


def failures(result):
    return not result.complete or any(result.underruns)


# A band that starts alone on a full ring is out of step with the others,
# so the service rule holds only while no run needs the full-ring start.
full_starts = 0


def count_full_starts(result):
    global full_starts
    full_starts += sum(result.full_starts)


def assignments(cp, release):
    failed = []
    for sizes in itertools.product(range(4), repeat=4):
        result = play(sizes, (cp,) * 4, 8, release)
        count_full_starts(result)
        if failures(result):
            failed.append((sizes, result))
    return failed


def random_mixes(count, seed, release):
    generator = random.Random(seed)
    failed = []
    for _ in range(count):
        sizes = tuple(generator.randrange(4) for _ in range(4))
        cps = tuple(generator.choice((16, 17, 20, 24, 32, 40, 64, 100, 127)) for _ in range(4))
        bits = generator.choice((2, 4, 6, 8))
        result = play(sizes, cps, bits, release)
        count_full_starts(result)
        if failures(result):
            failed.append((sizes, cps, bits, result))
    return failed


def describe(result):
    if result.stopped:
        return f"stopped, {sum(result.played)} of {sum(result.totals)} symbols played"
    return "underruns " + " ".join(str(u) for u in result.underruns)


def main():
    parser = argparse.ArgumentParser(description="Play mixes of band sizes through the schedule model.")
    parser.add_argument("--release", default="1.2", choices=schedule.RELEASES)
    parser.add_argument("--cp", type=int, nargs="*", default=[8, 12, 16])
    parser.add_argument("--random", type=int, default=300)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()

    print(f"release {arguments.release} rule, source in playing order, {HORIZON} samples a band, 256-QAM port")
    for cp in arguments.cp:
        failed = assignments(cp, arguments.release)
        equal = sum(1 for sizes, _ in failed if len(set(sizes)) == 1)
        print(f"CP {cp:3d}: {len(failed):3d} of 256 size assignments run dry ({equal} of them with equal sizes)")
        for sizes, result in failed[:3]:
            print(f"         sizes {sizes}: {describe(result)}")
    if arguments.random:
        failed = random_mixes(arguments.random, arguments.seed, arguments.release)
        print(f"random: {len(failed)} of {arguments.random} mixes with CP 16 to 127 and 2 to 8 bits run dry")
        for sizes, cps, bits, result in failed[:3]:
            print(f"         sizes {sizes} CP {cps} {bits} bits: {describe(result)}")
    if arguments.release == "1.2":
        print(f"bands started alone on a full ring: {full_starts}")


if __name__ == "__main__":
    main()
