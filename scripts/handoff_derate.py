#!/usr/bin/env python3
# ============================================================================
# handoff_derate.py : block variation on a model's clock-to-output arcs
# ============================================================================

import argparse
import re
import sys

DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-(cell_delay|net_delay)\s*$")
OUTPUT_ARC_TYPES = {"rising_edge", "falling_edge"}


def design_derates(sdc_path):
    factors = {}
    with open(sdc_path) as sdc:
        for line in sdc:
            match = DERATE.match(line)
            if match:
                side, factor, kind = match.groups()
                factors.setdefault(side, {})[kind] = float(factor)
    result = {}
    for side in ("early", "late"):
        kinds = factors.get(side, {})
        if set(kinds) != {"cell_delay", "net_delay"} or len(set(kinds.values())) != 1:
            sys.exit(f"handoff_derate: {sdc_path} sets no single {side} derate for cells and nets: {kinds}")
        result[side] = kinds["cell_delay"]
    return result


def scale_values(line, factor):
    def scaled(match):
        return ",".join(f"{float(number) * factor:.2f}" for number in match.group(1).split(","))
    return re.sub(r'(?<=")([-\d.,eE]+)(?=")', scaled, line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    factors = design_derates(arguments.sdc)

    depth = 0
    pin_depth = None
    pin_direction = None
    timing_depth = None
    timing_type = None
    early = False
    table_depth = None
    scaled_tables = {"early": 0, "late": 0}
    lines = []

    with open(arguments.liberty) as liberty:
        for line in liberty:
            stripped = line.strip()
            if re.match(r'pin\s*\(', stripped):
                pin_depth, pin_direction = depth, None
            elif pin_depth is not None and stripped.startswith("direction"):
                pin_direction = stripped.split(":")[1].strip(" ;")
            elif re.match(r"timing\s*\(\s*\)", stripped):
                timing_depth, timing_type, early = depth, None, False
            elif timing_depth is not None and stripped.startswith("timing_type"):
                timing_type = stripped.split(":")[1].strip(" ;")
            elif timing_depth is not None and stripped.startswith("sdf_cond"):
                early = True
            elif re.match(r"cell_(rise|fall)\s*\(", stripped):
                if pin_direction == "output" and timing_type in OUTPUT_ARC_TYPES:
                    table_depth = depth
                    scaled_tables["early" if early else "late"] += 1

            if table_depth is not None and re.match(r'(values\s*\(|")', stripped):
                line = scale_values(line, factors["early" if early else "late"])

            depth += line.count("{") - line.count("}")
            if table_depth is not None and depth <= table_depth:
                table_depth = None
            if timing_depth is not None and depth <= timing_depth:
                timing_depth = None
            if pin_depth is not None and depth <= pin_depth:
                pin_depth = None
            lines.append(line)

    if not scaled_tables["early"] or not scaled_tables["late"]:
        sys.exit(f"handoff_derate: {arguments.liberty} has no early and late clock-to-output tables: {scaled_tables}")

    with open(arguments.output, "w") as output:
        output.writelines(lines)
    print(f"handoff_derate: {arguments.output}: {scaled_tables['late']} late tables x {factors['late']}, "
          f"{scaled_tables['early']} early tables x {factors['early']}")


if __name__ == "__main__":
    main()
