#!/usr/bin/env python3
# ============================================================================
# handoff_derate.py : derates and port wire slews of a timing model
# ============================================================================

import argparse
import bisect
import math
import re
import sys

DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-(cell_delay|net_delay)\s*$")
OUTPUT_ARC_TYPES = {"rising_edge", "falling_edge"}
EARLY_ARC_TYPES = {"hold_rising", "hold_falling", "removal_rising", "removal_falling", "min_clock_tree_path"}
TABLES = re.compile(r"(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)"
                    r"\s*\(\s*(\w+)\s*\)\s*\{")
NUMBERS = re.compile(r'"([-\d.,eE\s]+)"')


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


def divided_clocks(sdc_path):
    with open(sdc_path) as sdc:
        text = sdc.read().replace("\\\n", " ")
    ports = dict(re.findall(r"^\s*create_clock\s+-name\s+(\w+)\s.*\[get_ports\s+\{?(\w+)\}?\]", text, re.M))
    clocks = []
    for name, rest in re.findall(r"^\s*create_generated_clock\s+-name\s+(\w+)\s+(.*)$", text, re.M):
        master = re.search(r"-master_clock\s+(\w+)", rest)
        edges = re.search(r"-edges\s+\{([\d\s]+)\}", rest)
        if not master or master.group(1) not in ports or not edges:
            sys.exit(f"handoff_derate: {sdc_path}: {name} has no master clock on a port and no edges")
        clocks.append((name, ports[master.group(1)], ", ".join(edges.group(1).split())))
    return clocks


# The divided clocks leave the divider gates inside the block, so each is
# defined on an internal pin of its own name, with the edges of the netlist
# constraints counted on the master clock's port.
def clock_groups(clocks):
    lines = []
    for name, master, edges in clocks:
        lines += [f'    pin("{name}") {{\n', "      direction : internal;\n", "      clock : true;\n", "    }\n"]
    for name, master, edges in clocks:
        lines += [f"    generated_clock({name}) {{\n", f'      clock_pin : "{name}";\n',
                  f'      master_pin : "{master}";\n', f'      edges("{edges}");\n', "    }\n"]
    return lines


def port_wires(path):
    wires = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split("\t")
            if len(words) != 4:
                sys.exit(f"handoff_derate: {path}: unparsed line: {line.strip()}")
            port, late, early, loads = words
            if int(loads):
                wires[port] = {"late": float(late), "early": float(early)}
    if not wires:
        sys.exit(f"handoff_derate: {path} holds no port with a load")
    return wires


# ============================================================================
# Tables
# ============================================================================

def numbers(text):
    return [float(word) for word in text.replace(" ", "").split(",") if word]


def interpolate(index, values, at):
    position = min(max(bisect.bisect_right(index, at) - 1, 0), len(index) - 2)
    fraction = (at - index[position]) / (index[position + 1] - index[position])
    return values[position] + fraction * (values[position + 1] - values[position])


# A driven wire adds its own slew to the driver's in quadrature, where the
# writer's ramp had it added in full. Each index point takes the value of the
# ramp that gives the first load the same slew as the driven wire.
def driven_slew(slew, wire):
    return math.sqrt(slew * slew + wire * wire) - wire


def reindex(rows, index_1, index_2, wire_1, wire_2):
    if wire_2 and index_2:
        rows = [[interpolate(index_2, row, driven_slew(slew, wire_2)) for slew in index_2] for row in rows]
    if wire_1 and index_1 and len(rows) > 1:
        columns = list(zip(*rows))
        columns = [[interpolate(index_1, column, driven_slew(slew, wire_1)) for slew in index_1]
                   for column in columns]
        rows = [list(row) for row in zip(*columns)]
    elif wire_1 and index_1:
        rows = [[interpolate(index_1, rows[0], driven_slew(slew, wire_1)) for slew in index_1]]
    return rows


def table_lines(lines, rows):
    first = next(i for i, line in enumerate(lines) if "values" in line)
    last = next(i for i in range(len(lines) - 1, -1, -1) if NUMBERS.search(lines[i]))
    indent = lines[first][:len(lines[first]) - len(lines[first].lstrip())]
    text = [",".join(f"{value:.2f}" for value in row) for row in rows]
    body = [f'{indent}values("{text[0]}"' + (",\\\n" if len(text) > 1 else ");\n")]
    for number, row in enumerate(text[1:], start=2):
        body.append(f'{indent}"{row}"' + (",\\\n" if number < len(text) else ");\n"))
    return lines[:first] + body + lines[last + 1:]


# ============================================================================
# Liberty
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--wires", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    factors = design_derates(arguments.sdc)
    wires = port_wires(arguments.wires)
    clocks = divided_clocks(arguments.sdc)

    templates = {}
    template = None
    depth = 0
    cell_depth = None
    clocks_written = not clocks
    pin = None
    pin_depth = None
    pin_direction = None
    timing = None
    timing_depth = None
    table = None
    scaled_tables = {"early": 0, "late": 0}
    reindexed = {}
    lines = []

    with open(arguments.liberty) as liberty:
        source = liberty.readlines()

    for line in source:
        stripped = line.strip()

        # Templates
        match = re.match(r"lu_table_template\s*\(\s*(\w+)\s*\)", stripped)
        if match:
            template = templates.setdefault(match.group(1), {"depth": depth})
        elif template is not None:
            match = re.match(r"(variable|index)_(\d)\s*[:(]\s*\"?([^\";)]*)", stripped)
            if match:
                kind, axis, value = match.groups()
                template[f"{kind}_{axis}"] = numbers(value) if kind == "index" else value.strip()

        # Divided clocks ahead of the cell's first pin
        if re.match(r"cell\s*\(", stripped):
            cell_depth = depth
        elif cell_depth == depth - 1 and not clocks_written and re.match(r"(pin|bus)\s*\(", stripped):
            lines += clock_groups(clocks)
            clocks_written = True

        # Pins and timing groups
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', stripped)
        if match:
            pin, pin_depth, pin_direction = match.group(1), depth, None
        elif pin_depth is not None and stripped.startswith("direction"):
            pin_direction = stripped.split(":")[1].strip(" ;")
        elif re.match(r"timing\s*\(\s*\)", stripped):
            timing, timing_depth = {"related": None, "type": None, "early": False}, depth
        elif timing is not None and stripped.startswith("related_pin"):
            timing["related"] = stripped.split(":")[1].strip(' ;"')
        elif timing is not None and stripped.startswith("timing_type"):
            timing["type"] = stripped.split(":")[1].strip(" ;")
        elif timing is not None and stripped.startswith("sdf_cond"):
            timing["early"] = True

        match = TABLES.match(stripped)
        if match and timing is not None and match.group(2) in templates:
            table = {"kind": match.group(1), "template": templates[match.group(2)], "depth": depth, "lines": []}

        depth += line.count("{") - line.count("}")

        if table is None:
            lines.append(line)
        else:
            table["lines"].append(line)
            if depth <= table["depth"]:
                lines += finish_table(table, pin, pin_direction, timing, wires, factors, scaled_tables, reindexed)
                table = None

        if template is not None and depth <= template["depth"]:
            template = None
        if timing_depth is not None and depth <= timing_depth:
            timing, timing_depth = None, None
        if pin_depth is not None and depth <= pin_depth:
            pin, pin_depth = None, None

    if not clocks_written:
        sys.exit(f"handoff_derate: {arguments.liberty} has no cell pin to put the divided clocks ahead of")
    if not scaled_tables["early"] or not scaled_tables["late"]:
        sys.exit(f"handoff_derate: {arguments.liberty} has no early and late clock-to-output tables: {scaled_tables}")

    with open(arguments.output, "w") as output:
        output.writelines(lines)
    print(f"handoff_derate: {arguments.output}: {scaled_tables['late']} late tables x {factors['late']}, "
          f"{scaled_tables['early']} early tables x {factors['early']}")
    if clocks:
        print("handoff_derate: divided clocks " + ", ".join(f"{name} on edges {edges} of {master}"
                                                       for name, master, edges in clocks))
    widest = sorted(reindexed.items(), key=lambda item: -item[1][1])
    print(f"handoff_derate: {sum(count for count, _ in reindexed.values())} tables of {len(reindexed)} pins "
          f"reindexed for port wire slews, the widest " +
          ", ".join(f"{name} {wire:.1f} ps" for name, (_, wire) in widest[:3]))


def finish_table(table, pin, direction, timing, wires, factors, scaled_tables, reindexed):
    lines = table["lines"]
    text = "".join(lines)
    if "values" not in text:
        return lines
    rows = [numbers(row) for row in NUMBERS.findall(text.split("values", 1)[1])]
    template = dict(table["template"])
    for axis in ("1", "2"):
        match = re.search(rf'index_{axis}\s*\(\s*"([^"]*)"', text.split("values", 1)[0])
        if match:
            template[f"index_{axis}"] = numbers(match.group(1))

    early = timing["early"] or timing["type"] in EARLY_ARC_TYPES
    side = "early" if early else "late"

    # Transitions at ports, measured from a ramp, taken from a driven wire
    slews = []
    for axis in ("1", "2"):
        variable = template.get(f"variable_{axis}")
        if variable == "constrained_pin_transition":
            owner = pin
        elif variable in ("related_pin_transition", "input_net_transition"):
            owner = timing["related"] or pin
        else:
            slews.append(0.0)
            continue
        if owner not in wires:
            sys.exit(f"handoff_derate: no wire slew of port {owner}, whose transition indexes a table of {pin}")
        slews.append(wires[owner][side])
        count, widest = reindexed.get(owner, (0, 0.0))
        reindexed[owner] = (count + 1, max(widest, wires[owner][side]))
    if any(slews):
        rows = reindex(rows, template.get("index_1"), template.get("index_2"), *slews)

    # Block derates on the clock-to-output arcs
    scaled = direction == "output" and timing["type"] in OUTPUT_ARC_TYPES and table["kind"].startswith("cell_")
    if scaled:
        rows = [[value * factors[side] for value in row] for row in rows]
        scaled_tables[side] += 1

    return table_lines(lines, rows) if scaled or any(slews) else lines


if __name__ == "__main__":
    main()
