#!/usr/bin/env python3
# ============================================================================
# grade_files.py : 1.25 GHz grade files from the 1.0625 GHz ones
# ============================================================================

import argparse
import json
import re
import sys

GRADE = "1.25 GHz"
PERIOD_PS = "800.0"
PERIOD_NS = 0.8

# The constraints differ only in the core period line and the title, since
# every other figure is kept in ps at both grades. The design description
# differs in the core clock's period and target and in the flow's constraints.
SDC_SOURCE = "constraints/marietta_dmx.func.sdc"
SDC_OUTPUT = "constraints/marietta_dmx_1250.func.sdc"
DESIGN_SOURCE = "design.json"
DESIGN_OUTPUT = "design_1250.json"

PERIOD_LINE = re.compile(r"^set core_period [0-9.]+$", re.M)
TITLE_LINE = re.compile(r"^# marietta_dmx\.func\.sdc : functional mode constraints$", re.M)


def fail(message):
    sys.exit(f"grade_files: {message}")


def sdc_text(source):
    if len(PERIOD_LINE.findall(source)) != 1:
        fail(f"{SDC_SOURCE}: expected one 'set core_period' line")
    if len(TITLE_LINE.findall(source)) != 1:
        fail(f"{SDC_SOURCE}: expected the title line of the functional constraints")
    title = (f"# {SDC_OUTPUT.rsplit('/', 1)[-1]} : functional mode constraints, {GRADE} grade\n"
             f"# Written by scripts/grade_files.py from {SDC_SOURCE}; do not edit.")
    text = TITLE_LINE.sub(title, source)
    return PERIOD_LINE.sub(f"set core_period {PERIOD_PS}", text)


def design_text(source):
    try:
        design = json.loads(source)
    except json.JSONDecodeError as error:
        fail(f"{DESIGN_SOURCE}: {error}")
    clocks = design.get("clocks") or []
    core = [clock for clock in clocks if clock.get("port") == "clk_core"]
    if len(core) != 1 or clocks[0] is not core[0]:
        fail(f"{DESIGN_SOURCE}: clk_core must be the first clock, once")
    core[0]["period_ns"] = PERIOD_NS
    core[0]["target_ns"] = PERIOD_NS
    flow = design.get("flow") or {}
    if flow.get("sdc") != [SDC_SOURCE]:
        fail(f"{DESIGN_SOURCE}: the flow's constraints are not [{SDC_SOURCE}]")
    flow["sdc"] = [SDC_OUTPUT]
    return json.dumps(design, indent=1) + "\n"


def main():
    parser = argparse.ArgumentParser(
        description="Write the files of the 1.25 GHz grade from those of the 1.0625 GHz grade.")
    parser.add_argument("--check", action="store_true",
                        help="write nothing and fail when a committed file differs from what its source gives")
    parser.add_argument("--root", default=".", help="project root (default: the current folder)")
    args = parser.parse_args()

    written = []
    for source_name, output_name, make in ((SDC_SOURCE, SDC_OUTPUT, sdc_text),
                                           (DESIGN_SOURCE, DESIGN_OUTPUT, design_text)):
        try:
            with open(f"{args.root}/{source_name}") as handle:
                text = make(handle.read())
        except OSError as error:
            fail(f"cannot read {source_name}: {error.strerror}")
        path = f"{args.root}/{output_name}"
        if args.check:
            try:
                with open(path) as handle:
                    current = handle.read()
            except OSError as error:
                fail(f"cannot read {output_name}: {error.strerror}")
            if current != text:
                fail(f"{output_name} differs from what {source_name} gives; run make grade-files")
            print(f"grade_files: {output_name} is current with {source_name}")
        else:
            with open(path, "w") as handle:
                handle.write(text)
            written.append(output_name)
    if written:
        print(f"grade_files: wrote {', '.join(written)} ({GRADE}, core period {PERIOD_PS} ps)")


if __name__ == "__main__":
    main()
