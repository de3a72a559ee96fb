#!/usr/bin/env python3
# ============================================================================
# crossing_limit.py : crossing mismatch of clock reports against a bound
# ============================================================================

import argparse
import re
import sys

CROSSING = re.compile(r"^(clk_\w+) -> (clk_\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)\s+(\d+)\s+(\S.*)$")
HEADER = re.compile(r"^Clock trees at the (\w+) corner")
CLOSING = re.compile(r"^clock_report: (all targets met|\d+ misses) at the (\w+) corner")


def read_report(path):
    corner = None
    closed = False
    crossings = []
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            match = HEADER.match(line)
            if match:
                corner = match.group(1)
                continue
            match = CROSSING.match(line)
            if match:
                launch, capture, endpoints, launches, mismatch, limit, result = match.groups()
                crossings.append((launch, capture, int(endpoints), float(mismatch), result))
                continue
            if CLOSING.match(line):
                closed = True
    return corner, closed, crossings


def main():
    parser = argparse.ArgumentParser(description="Holds each crossing of clock reports to a bound in ps.")
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()

    misses = 0
    print(f"{'corner':<8} {'crossing':<22} {'endpoints':>9} {'mismatch':>9} {'bound':>6}  result")
    for path in arguments.reports:
        corner, closed, crossings = read_report(path)
        if corner is None or not closed:
            print(f"crossing_limit: {path} holds no complete clock report")
            misses += 1
            continue
        if len(crossings) != 6:
            print(f"crossing_limit: {path} lists {len(crossings)} crossings, not the six of three related clocks")
            misses += 1
        for launch, capture, endpoints, mismatch, result in crossings:
            verdict = "pass"
            if mismatch > arguments.limit or result.startswith("FAIL"):
                verdict = "FAIL"
                misses += 1
            print(f"{corner:<8} {launch + ' -> ' + capture:<22} {endpoints:>9} {mismatch:>9.1f} "
                  f"{arguments.limit:>6.0f}  {verdict}")

    if misses:
        print(f"crossing_limit: {misses} misses against {arguments.limit:.0f} ps")
        return 1
    print(f"crossing_limit: every crossing within {arguments.limit:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
