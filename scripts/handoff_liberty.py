#!/usr/bin/env python3
# ============================================================================
# handoff_liberty.py : kit libraries of one corner for hand-off sessions
# ============================================================================

import argparse
import gzip
import os
import re
import sys

GROUPS = [
    "SEQ_{vt}_{corner}_nldm_220123.lib",
    "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
    "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
    "AO_{vt}_{corner}_nldm_211120.lib.gz",
    "OA_{vt}_{corner}_nldm_211120.lib.gz",
]
FLAVOURS = ["RVT", "LVT", "SLVT"]
MACROS   = ["fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"]

# The condition of the clock gate's CLK to GCLK arc. OpenSTA evaluates it as
# closed when the test enable is held at 1, and then no rising edge leaves the
# gate, so every register behind it goes untimed in shift mode.
GATE_CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)";\s*$')


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def copy_sequential(source, target):
    removed = 0
    cell = None
    with open_text(source) as library, open(target, "w") as copy:
        for line in library:
            match = re.match(r"\s*cell\s*\(\s*(\S+?)\s*\)", line)
            if match:
                cell = match.group(1)
            if cell and cell.startswith("ICG") and GATE_CONDITION.match(line):
                removed += 1
                continue
            copy.write(line)
    return removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    lib_dir = os.path.join(arguments.platform, "lib", "NLDM")
    os.makedirs(arguments.output, exist_ok=True)
    listed = []

    for flavour in FLAVOURS:
        for group in GROUPS:
            name = "asap7sc7p5t_" + group.format(vt=flavour, corner=arguments.corner)
            source = os.path.join(lib_dir, name)
            if not os.path.exists(source):
                sys.exit(f"handoff_liberty: {source} is missing")
            if name.startswith("asap7sc7p5t_SEQ_"):
                target = os.path.join(arguments.output, name)
                removed = copy_sequential(source, target)
                if removed == 0:
                    sys.exit(f"handoff_liberty: no clock gate condition found in {source}")
                print(f"handoff_liberty: {name}: {removed} clock gate conditions removed")
                listed.append(target)
            else:
                listed.append(source)

    for macro in MACROS:
        source = os.path.join(lib_dir, macro + ".lib")
        if not os.path.exists(source):
            sys.exit(f"handoff_liberty: {source} is missing")
        listed.append(source)

    with open(os.path.join(arguments.output, "libraries.txt"), "w") as listing:
        listing.write("\n".join(listed) + "\n")


if __name__ == "__main__":
    main()
