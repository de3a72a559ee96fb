#!/usr/bin/env python3
# ============================================================================
# pin_plan.py : pin places of a block abstract as a flow table
# ============================================================================

import argparse
import sys

from lef_compare import LefError, read_macro


def main():
    parser = argparse.ArgumentParser(description="Write the signal pin shapes of a LEF macro as a pin plan.")
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--macro", default="marietta_dmx")
    parser.add_argument("--source", required=True, help="what the LEF is, for the file's header")
    arguments = parser.parse_args()
    try:
        macro = read_macro(arguments.lef, arguments.macro)
    except LefError as error:
        print(f"pin-plan: FAIL, {error}")
        return 1
    rows = []
    for name, pin in sorted(macro["pins"].items()):
        if pin["USE"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            print(f"pin-plan: FAIL, pin {name} has {len(pin['shapes'])} shapes")
            return 1
        layer, box = pin["shapes"][0]
        rows.append((name, layer) + box)
    with open(arguments.output, "w") as output:
        output.write(f"# Pin plan: the signal pins of {arguments.source}.\n")
        output.write("# Written by scripts/pin_plan.py (make pin-plan). Columns: pin, layer, box in um.\n")
        for row in rows:
            output.write("{}\t{}\t{:.3f}\t{:.3f}\t{:.3f}\t{:.3f}\n".format(*row))
    print(f"pin-plan: {len(rows)} pins written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
