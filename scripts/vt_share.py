#!/usr/bin/env python3
# ============================================================================
# vt_share.py : share of SLVT cells in a netlist
# ============================================================================

import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 35.0

INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+(\\\S+|\w+)\s*\(", re.M)
FLAVOURS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
arguments = parser.parse_args()

try:
    with open(arguments.netlist) as handle:
        text = handle.read()
except OSError as error:
    print(f"vt_share: cannot read the netlist ({error})")
    sys.exit(1)

# Physical-only cells carry no logic and are not counted.
counts = Counter(flavour for master, flavour, _ in INSTANCE.findall(text)
                 if not master.startswith(("FILLER", "TAPCELL", "DECAP")))
total = sum(counts.values())
if total == 0:
    print("vt_share: no kit cells found in the netlist")
    sys.exit(1)

print(f"{'threshold':<10} {'cells':>8} {'share':>8}")
for suffix, name in FLAVOURS:
    print(f"{name:<10} {counts[suffix]:>8} {100.0 * counts[suffix] / total:>7.1f}%")
print(f"{'total':<10} {total:>8}")

share = 100.0 * counts["SL"] / total
if share > SLVT_LIMIT_PCT:
    print(f"vt_share: FAIL, SLVT {share:.1f}% of cells, limit {SLVT_LIMIT_PCT:.0f}%")
    sys.exit(1)
print(f"vt_share: pass, SLVT {share:.1f}% of cells, limit {SLVT_LIMIT_PCT:.0f}%")
