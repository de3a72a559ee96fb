#!/usr/bin/env python3
# ============================================================================
# port_hold.py : payload port after core resets and copies
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from dmx_model import port
from dmx_model.port import Timeline

BAND_ONE = 0b0010
SYMBOLS = [(1, 9)] * 40


class Checker:
    def __init__(self):
        self.failed = 0

    def expect(self, condition, text):
        if not condition:
            self.failed += 1
            print(f"    miss: {text}")


def after(edge, base):
    return "never" if edge is None else f"E8 + {edge - base}"


def closed_until(result, since, load):
    """pl_ready low after edges since to load, high after load + 1."""
    low = not any(result.ready[since - 1:load])
    return low and result.ready[load]


def core_reset_alone(release, check):
    """H1, rst_core_n alone in mid-traffic, copy 3 to 8 div4 cycles after E8"""
    for delay in range(3, 9):
        line = Timeline()
        line.run(20)
        line.copy(BAND_ONE)
        line.run(40)
        reset_at = len(line.cycles)
        line.core_reset(16)
        e8 = line.marks["E8"]
        line.copy(BAND_ONE, delay)
        load = line.marks["L"]
        line.run(600)
        result = port.accept(line.cycles, SYMBOLS, start=reset_at + 1, release=release)
        first = result.first_take(reset_at)
        print(f"  copy at E8 + {load - e8:2d}: pl_ready rises at {after(port.opening(result, e8), e8)}, "
              f"first byte at {after(first, e8)}, DROPS {result.drops[1]}, left {result.left}")
        check.expect(closed_until(result, reset_at + 1, load), f"port open before the copy at E8 + {load - e8}")
        check.expect(first == load + 2, f"first byte at {after(first, e8)}, not L + 2")
        check.expect(result.drops == [0] * 4 and result.left == 0, "symbols lost after the core reset")


def copy_in_reset(release, check):
    """H5, a copy still held by the stopped synchronizer meets E4"""
    line = Timeline()
    line.run(20)
    line.copy(BAND_ONE)
    line.run(20)
    reset_at = len(line.cycles)
    line.core_reset(8)
    e8 = line.marks["E8"]
    line.copy_at(e8 - 4, BAND_ONE)
    line.copy(BAND_ONE, 5)
    load = line.marks["L"]
    line.run(400)
    result = port.accept(line.cycles, SYMBOLS, start=reset_at + 1, release=release)
    print(f"  copy at E4 in the reset, repeated at E8 + {load - e8}: pl_ready rises at "
          f"{after(port.opening(result, e8), e8)}, DROPS {result.drops[1]}")
    check.expect(closed_until(result, reset_at + 1, load), "port opened by a copy during the reset")
    check.expect(result.drops == [0] * 4, "symbols dropped after a copy cut by the reset")


def long_wait(release, check):
    """H3 and H8, no copy while hresetn is low, a second core reset in the wait"""
    line = Timeline()
    line.run(20)
    line.copy(BAND_ONE)
    line.run(20)
    reset_at = len(line.cycles)
    line.core_reset(8)
    line.run(200)
    line.core_reset(8)
    line.run(300)
    line.copy(0)
    load = line.marks["L"]
    line.run(200)
    result = port.accept(line.cycles, SYMBOLS, start=reset_at + 1, release=release)
    taken_closed = sum(1 for edge, _, _ in result.taken if reset_at < edge <= load + 1)
    print(f"  no copy for {load - reset_at} cycles: symbols taken while waiting {taken_closed}, "
          f"DROPS after the copy of the reset values {result.drops[1]}")
    check.expect(closed_until(result, reset_at + 1, load), "port open while no copy came")
    check.expect(taken_closed == 0, "symbols taken while no copy came")
    check.expect(result.drops[1] == len(result.taken) - sum(1 for e, _, _ in result.taken if e <= reset_at),
                 "symbols after the copy of the reset values not all dropped")


def all_disabled(release, check):
    """H6, the first copy after the core reset disables every band"""
    line = Timeline()
    line.run(20)
    line.copy(BAND_ONE)
    line.run(20)
    reset_at = len(line.cycles)
    line.core_reset(8)
    line.copy(0, 5)
    load = line.marks["L"]
    line.run(600)
    result = port.accept(line.cycles, SYMBOLS, start=reset_at + 1, release=release)
    print(f"  copy with every band disabled: DROPS {result.drops[1]} of {len(result.taken)} symbols taken")
    check.expect(result.ready[load], "port closed after a copy with every band disabled")
    check.expect(result.drops[1] == len(result.taken) and result.left == 0, "symbols not dropped and counted")


def hresetn_alone(release, check):
    """H7, hresetn alone, the copy of the reset values without a core reset"""
    line = Timeline()
    line.run(20)
    line.copy(BAND_ONE)
    line.run(100)
    line.copy(0)
    load = line.marks["L"]
    line.run(300)
    result = port.accept(line.cycles, SYMBOLS, start=30, release=release)
    falls = [edge for edge in range(32, len(result.ready)) if not result.ready[edge - 1]]
    print(f"  copy of the reset values at edge {load}: pl_ready low in {len(falls)} cycles, "
          f"DROPS {result.drops[1]} of {len(result.taken)}")
    check.expect(not falls, "port closed by hresetn alone")
    check.expect(result.drops[1] > 0 and all(result.dropped[i] for i, (e, _, _) in enumerate(result.taken) if e > load),
                 "symbols after the copy of the reset values kept")


def main():
    parser = argparse.ArgumentParser(description="Play the payload port through core resets and copies.")
    parser.add_argument("--release", choices=port.RELEASES, default="1.3")
    arguments = parser.parse_args()
    check = Checker()

    print(f"release {arguments.release}, band 1 enabled, symbols of 9 bytes offered from the core reset on")
    for case in (core_reset_alone, copy_in_reset, long_wait, all_disabled, hresetn_alone):
        print(case.__doc__)
        case(arguments.release, check)

    print("PASS" if check.failed == 0 else f"FAIL: {check.failed} checks against the rule of release 1.3")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
