#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

UTILIZATION_TARGET    = 0.64
UTILIZATION_TOLERANCE = 0.02
ASPECT_TOLERANCE      = 0.05
CLOCK_PIN_TOLERANCE   = 1.0
CHAIN_COUNT           = 8
CHAIN_BALANCE         = 0.01
TOP_SIGNAL_LAYER      = 7

CLOCK_ROOTS = {
    "u_clock_gen.u_div2_gate.": "clk_div2",
    "u_clock_gen.u_div4_gate.": "clk_div4",
    "u_core_mux.":              "clk_core",
    "u_hclk_mux.":              "hclk",
}
OUTPUT_PINS     = {"Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L"}
FIRST_STAGE     = re.compile(r"_sync\.first_stage")
LATCH_MASTER    = re.compile(r"^D[HL]Lx\d")
SPARE_PREFIX    = "spare_"
SPARE_SHARE     = (0.01, 0.02)
SPARE_CLOCKS    = ("clk_core", "clk_div2", "clk_div4")
CONTROL_REACH   = 15.0
ECO_HEADER      = ["spare", "cluster", "kind", "pin", "net"]
PIN_SIDES = [
    (re.compile(r"^dac_"), "east"),
    (re.compile(r"^pl_"), "west"),
    (re.compile(r"^(ahb_|hclk$|hresetn$)"), "north"),
    (re.compile(r"^(clk_core|rst_core_n|scan_clk|scan_en|test_mode|scan_in|scan_out)"), "south"),
]


# ============================================================================
# Reading
# ============================================================================

def read_lef_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, blocks


def read_lef_pins(paths):
    directions, name, pin = defaultdict(dict), None, None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, pin = words[1], None
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    directions[name][pin] = words[1]
                elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    directions[name].pop(pin, None)
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return directions


def read_spare_plan(flow):
    plan = {"kinds": {}, "areas": {}}
    with open(os.path.join(flow, "spares.tcl")) as script:
        block = None
        for line in script:
            if re.match(r"set spare_kinds \{", line):
                block = "kinds"
            elif re.match(r"set spare_control_areas \{", line):
                block = "areas"
            elif block and line.strip() == "}":
                block = None
            elif block == "kinds":
                kind, master, count = line.split()
                plan["kinds"][kind] = (master, int(count))
            elif block == "areas":
                match = re.match(r"\s*(\w+)\s+\{(.+)\}\s*$", line)
                plan["areas"][match.group(1)] = re.compile(match.group(2))
            match = re.match(r"set spare_tie\s+(\S+)", line)
            if match:
                plan["tie"] = match.group(1)
    return plan


def read_spare_listing(path):
    listing = {}
    with open(path) as table:
        header = table.readline().split()
        for line in table:
            entry = dict(zip(header, line.split()))
            listing[entry["name"]] = entry
    return listing


def read_eco_listing(path):
    """Rows of the ECO's listing of used spares, with their line numbers."""
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ECO_HEADER:
            raise ValueError(f"{path}: header {' '.join(header)}, not {' '.join(ECO_HEADER)}")
        for number, line in enumerate(table, 2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(ECO_HEADER):
                raise ValueError(f"{path}:{number}: {len(fields)} fields, not {len(ECO_HEADER)}")
            rows.append((number, dict(zip(ECO_HEADER, fields))))
    return rows


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": []}
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = numbers
                elif words[0] == "ROW":
                    design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parse_statement(design, section, statement.split())
            statement = ""
    return design


def parse_statement(design, section, words):
    if section == "COMPONENTS":
        place = words.index("(") if "(" in words else None
        status = words[place - 1] if place else "UNPLACED"
        location = (float(words[place + 1]), float(words[place + 2])) if place else None
        orient = words[place + 4] if place else None
        design["components"][words[1]] = (words[2], status, location, orient)
    elif section == "PINS":
        pin = {"net": words[words.index("NET") + 1]}
        if "LAYER" in words:
            pin["layer"] = words[words.index("LAYER") + 1]
        for key in ("PLACED", "FIXED"):
            if key in words:
                at = words.index(key)
                pin["location"] = (float(words[at + 2]), float(words[at + 3]))
        design["pins"][words[1]] = pin
    elif section == "NETS":
        # Wire points of a routed DEF parse like connections, so only cells
        # and ports count.
        connections = [(instance, pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
                       if instance == "PIN" or instance in design["components"]]
        design["nets"][words[1]] = connections
    elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
        numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
        design["blockages"].append(("SOFT" in words, numbers[:4]))


def read_settings(flow):
    settings = {}
    for path in glob.glob(os.path.join(flow, "*.tcl")):
        with open(path) as script:
            for line in script:
                match = re.match(r"\s*set\s+(\w+)\s+(-?[\d.]+)\s*$", line)
                if match:
                    settings[match.group(1)] = float(match.group(2))
                match = re.match(r"\s*set_routing_layers\s+-signal\s+(\S+)", line)
                if match:
                    settings["signal_layers"] = match.group(1)
    return settings


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1

    def skip(self, text):
        print("SKIP  " + text)


def outline(design, sizes, name):
    master, _, location, orient = design["components"][name]
    width, height = sizes[master]
    dbu = design["dbu"]
    x, y = location[0] / dbu, location[1] / dbu
    return (x, y, x + width, y + height)


def overlaps(first, second, margin=1e-3):
    return (first[0] < second[2] - margin and second[0] < first[2] - margin
            and first[1] < second[3] - margin and second[1] < first[3] - margin)


def check_area(report, design, sizes, blocks, settings):
    dbu = design["dbu"]
    core_x0 = min(row[0] for row in design["rows"]) / dbu
    core_y0 = min(row[1] for row in design["rows"]) / dbu
    core_x1 = max(row[0] + row[2] * row[3] for row in design["rows"]) / dbu
    core_y1 = max(row[1] for row in design["rows"]) / dbu + 0.27
    core = (core_x0, core_y0, core_x1, core_y1)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    used = sum(sizes[master][0] * sizes[master][1] for master, *_ in design["components"].values())
    utilization = used / core_area
    target, tolerance = UTILIZATION_TARGET, UTILIZATION_TOLERANCE
    report.check(abs(settings["utilization"] - target) < 1e-6,
                 f"floorplan sized for {settings['utilization']:.0%}, target {target:.0%}")

    # Fillers and the cells of the clock trees and of repair fill a finished
    # layout, so its utilization says nothing of the first placement.
    fillers = sum(1 for master, *_ in design["components"].values() if master.startswith("FILLER"))
    if fillers:
        report.skip(f"utilization at first placement, target {target:.0%}: not held on a DEF with "
                    f"{fillers} fillers ({utilization:.1%} with them and the cells added after placement)")
    else:
        report.check(abs(utilization - target) <= tolerance,
                     f"utilization {utilization:.1%} at first placement, "
                     f"target {target:.0%} within {100 * tolerance:.0f} points")
    aspect = (core_x1 - core_x0) / (core_y1 - core_y0)
    report.check(abs(aspect - settings["aspect"]) <= ASPECT_TOLERANCE,
                 f"core {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um, aspect {aspect:.2f}")
    return core


def check_macros(report, design, sizes, blocks, settings, core):
    macros = {name: outline(design, sizes, name)
              for name, (master, *_) in design["components"].items() if master in blocks}
    halo = settings["halo"]
    channel = settings["channel"]
    widths = {channel, settings.get("fifo_channel", channel)}
    for name, box in sorted(macros.items()):
        _, status, _, orient = design["components"][name]
        inside = box[0] >= core[0] - 1e-3 and box[2] <= core[2] + 1e-3 and box[1] >= core[1] - 1e-3 and box[3] <= core[3] + 1e-3
        flush = abs(box[3] - core[3]) < 1e-3 or abs(box[1] - core[1]) < 1e-3
        report.check(status in ("FIXED", "FIRM", "COVER") and orient in ("N", "FN") and inside and flush,
                     f"macro {name}: {status} {orient}, inside the core and flush with its edge")
    names = sorted(macros)
    clashes = [(a, b) for index, a in enumerate(names) for b in names[index + 1:] if overlaps(macros[a], macros[b])]
    report.check(not clashes, f"macros overlap nothing ({len(clashes)} overlaps)")

    # Facing pairs: every MY macro has an R0 macro one channel east of it.
    pairs = 0
    for name, box in macros.items():
        if design["components"][name][3] != "FN":
            continue
        partner = [other for other, other_box in macros.items()
                   if design["components"][other][3] == "N"
                   and any(abs(other_box[0] - box[2] - width) < 1e-3 for width in widths)
                   and (abs(other_box[3] - box[3]) < 1e-3 or abs(other_box[1] - box[1]) < 1e-3)]
        if partner:
            pairs += 1
    report.check(pairs == len(macros) // 2, f"{pairs} facing pairs of {len(macros)} macros, channels of {' or '.join(str(width) for width in sorted(widths))} um")

    soft = [numbers for is_soft, numbers in design["blockages"] if is_soft]
    report.check(len(soft) >= pairs, f"{len(soft)} soft blockages over the pair channels")

    dbu = design["dbu"]
    intruders = 0
    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in macros.values()]
    for name, (master, status, location, _) in design["components"].items():
        if master in blocks or location is None or master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        x, y = location[0] / dbu, location[1] / dbu
        centre = (x + width / 2, y + height / 2)
        if any(box[0] < centre[0] < box[2] and box[1] < centre[1] < box[3] for box in keepouts):
            intruders += 1
    report.check(intruders == 0, f"no cell centre inside a macro halo of {halo} um ({intruders} found)")
    return macros


def check_pins(report, design, core, macros):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    centre = (core[0] + core[2]) / 2
    wrong = []
    for name, pin in design["pins"].items():
        if "location" not in pin:
            continue
        x, y = (value / dbu for value in pin["location"])
        side = None
        if abs(x - die[0]) < 0.5:
            side = "west"
        elif abs(x - die[2]) < 0.5:
            side = "east"
        elif abs(y - die[1]) < 0.5:
            side = "south"
        elif abs(y - die[3]) < 0.5:
            side = "north"
        for pattern, expected in PIN_SIDES:
            if pattern.search(name) and side != expected:
                wrong.append(f"{name} on {side}")
    report.check(not wrong, f"pins on their interface's edge ({', '.join(wrong[:5]) or 'all'})")

    clock_x = design["pins"]["clk_core"]["location"][0] / dbu
    report.check(abs(clock_x - centre) <= CLOCK_PIN_TOLERANCE,
                 f"clk_core at x {clock_x:.2f} um, centre line {centre:.2f} um")

    north = [box for box in macros.values() if abs(box[3] - core[3]) < 1e-3]
    covered = []
    for name, pin in design["pins"].items():
        if name.startswith("ahb_") and "location" in pin:
            x = pin["location"][0] / dbu
            if any(box[0] <= x <= box[2] for box in north):
                covered.append(name)
    report.check(not covered, f"AHB pins in the gap of the north row ({len(covered)} over a macro)")


def check_layers(report, design, settings):
    low, high = settings.get("signal_layers", "M0-M99").split("-")
    within = 1 <= int(low[1:]) and int(high[1:]) <= TOP_SIGNAL_LAYER
    pins_within = all(int(pin["layer"][1:]) <= TOP_SIGNAL_LAYER
                      for pin in design["pins"].values() if "layer" in pin and pin["net"] not in ("VDD", "VSS"))
    report.check(within and pins_within, f"signal routing on {low} to {high}, signal pins at or below M{TOP_SIGNAL_LAYER}")


class Netlist:
    """Drivers, loads and pin nets of a DEF, and the clock domain of a net."""

    def __init__(self, design):
        self.components = design["components"]
        self.driver_of, self.loads_of, self.net_of = {}, defaultdict(list), {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                if pin in OUTPUT_PINS:
                    self.driver_of[net] = (instance, pin)
                self.loads_of[net].append((instance, pin))
                self.net_of[(instance, pin)] = net
        self.port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def master(self, instance):
        return self.components[instance][0]

    def domain(self, net):
        for _ in range(64):
            if net not in self.driver_of:
                return None
            instance, _ = self.driver_of[net]
            for prefix, clock in CLOCK_ROOTS.items():
                if instance.startswith(prefix):
                    return clock
            net = self.net_of.get((instance, "CLK" if self.master(instance).startswith("ICG") else "A"))
        return None

    def clock_domain(self, instance):
        return self.domain(self.net_of.get((instance, "CLK")))

    # Repair may have put buffers between two flops of a chain, so each
    # step follows buffers and inverters to the pins that they reach.
    def reached(self, net, wanted):
        found, pending, visited = [], [net], set()
        while pending:
            net = pending.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for instance, pin in self.loads_of.get(net, []):
                if wanted(instance, pin):
                    found.append(instance)
                elif pin == "A" and self.master(instance).startswith(("BUF", "INV", "HB")):
                    pending.append(self.net_of.get((instance, "Y")))
        return found


def scan_cells(netlist):
    """Scan flops and lock-up latches, spare cells aside."""
    flops, latches = set(), set()
    for name, (master, *_) in netlist.components.items():
        if name.startswith(SPARE_PREFIX):
            continue
        if master.startswith("SDFH"):
            flops.add(name)
        elif LATCH_MASTER.match(master):
            latches.add(name)
    return flops, latches


def trace_chain(netlist, index, flops, latches, taken):
    """Steps of one chain from scan_in[index], each a scan flop or a latch,
    and whether the last step reaches scan_out[index]."""
    def following_step(instance, pin):
        return (pin == "SI" and instance in flops) or (pin == "D" and instance in latches)

    port_driver = {netlist.driver_of[net][0]: name for name, net in netlist.port_net.items()
                   if net in netlist.driver_of}
    net = netlist.port_net.get(f"scan_in[{index}]")
    steps = []
    while net is not None:
        following = netlist.reached(net, following_step)
        if len(following) != 1 or following[0] in taken:
            break
        step = following[0]
        steps.append(step)
        taken.add(step)
        net = netlist.net_of.get((step, "QN" if step in flops else "Q"))
    ends = netlist.reached(net, lambda instance, pin: port_driver.get(instance) == f"scan_out[{index}]")
    return steps, bool(ends)


def check_chains(report, design):
    netlist = Netlist(design)
    flops, latches = scan_cells(netlist)
    scan_inputs = [name for name in netlist.port_net if re.fullmatch(r"scan_in\[\d+\]", name)]
    report.check(len(scan_inputs) == CHAIN_COUNT, f"{len(scan_inputs)} scan inputs for {CHAIN_COUNT} chains")

    taken, lengths, changes, misplaced = set(), [], 0, []
    for index in range(CHAIN_COUNT):
        steps, reaches = trace_chain(netlist, index, flops, latches, taken)
        chain = [step for step in steps if step in flops]
        lengths.append(len(chain))

        # Runs of one clock tree, and the latches met between two flops
        runs, between, previous = [], [], None
        for step in steps:
            if step in latches:
                between.append(step)
                continue
            domain = netlist.clock_domain(step)
            if previous is None:
                misplaced += [f"{latch} ahead of chain {index}" for latch in between]
            elif domain == netlist.clock_domain(previous):
                misplaced += [f"{latch} inside {domain}" for latch in between]
            else:
                changes += 1
                launching = netlist.clock_domain(previous)
                if len(between) != 1:
                    misplaced.append(f"{len(between)} latches from {previous} to {step}")
                elif netlist.clock_domain(between[0]) != launching:
                    misplaced.append(f"{between[0]} on {netlist.clock_domain(between[0])}, launched by {launching}")
                if between and FIRST_STAGE.search(previous):
                    misplaced.append(f"{between[0]} fed by the first stage {previous}")
            if runs and runs[-1][0] == domain:
                runs[-1][1] += 1
            else:
                runs.append([domain, 1])
            between, previous = [], step
        misplaced += [f"{latch} after the last flop of chain {index}" for latch in between]

        last_first_stage = bool(chain) and bool(FIRST_STAGE.search(chain[-1]))
        known = all(domain is not None for domain, _ in runs)
        described = " > ".join(f"{domain} {count}" for domain, count in runs) or "no flop"
        report.check(chain and reaches and known and not last_first_stage,
                     f"chain {index}: {len(chain)} flops, {described}, "
                     f"scan_out reached {reaches}, ends on a first stage {last_first_stage}")

    chained = taken & flops
    mean = len(flops) / CHAIN_COUNT
    longest = max(lengths)
    report.check(longest <= mean * (1 + CHAIN_BALANCE),
                 f"longest chain {longest} flops, mean {mean:.1f}, limit {mean * (1 + CHAIN_BALANCE):.1f}")
    stray = sorted(latches - taken)
    misplaced += [f"{latch} on no chain" for latch in stray]
    report.check(not misplaced,
                 f"{len(latches)} lock-up latches for {changes} changes of clock tree"
                 f" ({', '.join(misplaced[:4]) or 'one at each, launching tree'})")
    report.check(chained == flops, f"{len(chained)} of {len(flops)} scan flops on a chain")

    enable_loads = 0
    pending = [netlist.port_net["scan_en"]]
    while pending:
        net = pending.pop()
        for instance, pin in netlist.loads_of.get(net, []):
            if pin == "SE":
                enable_loads += 1
            elif netlist.master(instance).startswith(("BUF", "INV")) and pin == "A":
                pending.append(netlist.net_of.get((instance, "Y")))
    report.check(enable_loads >= len(flops), f"scan_en reaches {enable_loads} SE pins")


def covered_area(region, boxes):
    clipped = [(max(box[0], region[0]), max(box[1], region[1]), min(box[2], region[2]), min(box[3], region[3]))
               for box in boxes]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    xs = sorted({region[0], region[2], *(box[0] for box in clipped), *(box[2] for box in clipped)})
    ys = sorted({region[1], region[3], *(box[1] for box in clipped), *(box[3] for box in clipped)})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            if any(box[0] < middle[0] < box[2] and box[1] < middle[1] < box[3] for box in clipped):
                area += (x1 - x0) * (y1 - y0)
    return area


def check_used_spares(report, design, pins, listing, net_of, rows):
    """Pin nets of the spares that the ECO listing names, against the DEF.
    Returns the spares that it names."""
    components = design["components"]
    nets = {net.replace("\\", ""): net for net in design["nets"]}
    used, wrong = defaultdict(dict), []
    for number, row in rows:
        name, pin, net = row["spare"].replace("\\", ""), row["pin"], row["net"].replace("\\", "")
        entry = listing.get(name)
        if name not in components or entry is None:
            wrong.append(f"line {number}: no spare {name}")
            continue
        if (row["cluster"], row["kind"]) != (entry["cluster"], entry["kind"]):
            wrong.append(f"line {number}: {name} of {row['cluster']} {row['kind']}, "
                         f"placed as {entry['cluster']} {entry['kind']}")
        if pin not in pins.get(components[name][0], {}):
            wrong.append(f"line {number}: {name} has no signal pin {pin}")
            continue
        if net != "-" and net not in nets:
            wrong.append(f"line {number}: no net {row['net']}")
            continue
        if pin in used[name]:
            wrong.append(f"line {number}: {name}/{pin} listed twice")
            continue
        used[name][pin] = nets.get(net)

    # Every signal pin of a used spare exactly on its listed net
    for name, wanted in sorted(used.items()):
        for pin in sorted(pins.get(components[name][0], {})):
            if pin not in wanted:
                wrong.append(f"{name}/{pin} not listed")
            elif net_of.get((name, pin)) != wanted[pin]:
                wrong.append(f"{name}/{pin} on {net_of.get((name, pin)) or 'no net'}, "
                             f"listed on {wanted[pin] or 'no net'}")
    report.check(not wrong, f"{len(used)} spares used, each wired as the ECO lists it "
                 f"({len(rows)} rows, {len(wrong)} wrong: {', '.join(wrong[:4])})")
    return set(used)


def check_spares(report, design, sizes, pins, settings, plan, listing, core, macros, eco_rows=None):
    components, dbu = design["components"], design["dbu"]
    placed = {name for name in components if name.startswith("spare_")}
    wrong_master = [name for name, entry in listing.items()
                    if name in components and components[name][0] != entry["master"]]
    report.check(placed == set(listing) and not wrong_master,
                 f"{len(listing)} spare cells listed, {len(placed)} placed, "
                 f"{len(set(listing) - placed)} missing, {len(placed - set(listing))} unlisted, {len(wrong_master)} resized")

    # Count against the function's cells
    spares = [name for name, entry in listing.items() if entry["kind"] != "tie"]
    function = [name for name, (master, *_) in components.items()
                if not name.startswith("spare_") and master in sizes
                and not master.startswith(("TAPCELL", "FILLER")) and name not in macros]
    share = len(spares) / len(function)
    report.check(SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
                 f"{len(spares)} spare cells beside {len(function)} function cells, {share:.2%}, "
                 f"plan {SPARE_SHARE[0]:.0%} to {SPARE_SHARE[1]:.0%}")

    clusters = defaultdict(list)
    for name, entry in listing.items():
        if name in components:
            clusters[entry["cluster"]].append(name)

    # Mix of each cluster
    wanted = {kind: count for kind, (master, count) in plan["kinds"].items()}
    wanted["tie"] = 1
    short = []
    for cluster, names in clusters.items():
        have = defaultdict(int)
        for name in names:
            entry = listing[name]
            expected = plan["tie"] if entry["kind"] == "tie" else plan["kinds"].get(entry["kind"], ("",))[0]
            if entry["master"] == expected:
                have[entry["kind"]] += 1
        if dict(have) != wanted:
            short.append(cluster)
    report.check(clusters and not short, f"{len(clusters)} clusters, each with the planned mix "
                 f"({', '.join(sorted(short)[:5]) or 'none'} short)")

    # Inputs on the cluster's tie, outputs unloaded, gates and ties held
    # A routed DEF's wire points parse like pins, so only cells and ports count.
    connections = {net: [end for end in ends if end[0] in components or end[0] == "PIN"]
                   for net, ends in design["nets"].items()}
    net_of = {}
    for net, ends in connections.items():
        for end in ends:
            net_of[end] = net

    # A spare that the ECO lists is held to its listed nets, every other
    # one to its tie net.
    used = set()
    if eco_rows is not None:
        used = check_used_spares(report, design, pins, listing, net_of, eco_rows)

    untied, loaded, loose, unheld = [], [], [], []
    for cluster, names in clusters.items():
        ties = [name for name in names if listing[name]["kind"] == "tie"]
        tie_net = net_of.get((ties[0], "L")) if ties else None
        for name in names:
            master = components[name][0]
            if listing[name]["kind"] != "flop" and listing[name]["held"] != "1":
                unheld.append(name)
            if name in used:
                continue
            for pin, direction in pins.get(master, {}).items():
                net = net_of.get((name, pin))
                if direction == "INPUT" and pin != "CLK" and (tie_net is None or net != tie_net):
                    untied.append(f"{name}/{pin}")
                if direction == "OUTPUT" and net is not None and net != tie_net and len(connections[net]) > 1:
                    loaded.append(f"{name}/{pin}")
        if tie_net is not None:
            loose += [f"{instance}/{pin}" for instance, pin in connections[tie_net]
                      if instance not in names]
    aside = f", {len(used)} used aside" if eco_rows is not None else ""
    report.check(not untied and not loose, f"spare inputs on their cluster's tie cell{aside} "
                 f"({len(untied)} untied, {len(loose)} other pins on tie nets: {', '.join((untied + loose)[:3])})")
    report.check(not loaded, f"spare outputs drive nothing{aside} ({len(loaded)} loaded: {', '.join(loaded[:3])})")
    report.check(not unheld, f"spare gates and ties held from resizing and removal ({len(unheld)} free)")

    # Flops below the roots of the related clocks
    driver_of = {}
    for net, ends in connections.items():
        for instance, pin in ends:
            if instance != "PIN" and pin in OUTPUT_PINS:
                driver_of[net] = instance

    def clock_of(net):
        for _ in range(32):
            instance = driver_of.get(net)
            if instance is None:
                return None
            for prefix, clock in CLOCK_ROOTS.items():
                if instance.startswith(prefix):
                    return clock
            if not components[instance][0].startswith("BUF"):
                return None
            net = net_of.get((instance, "A"))
        return None

    flops = [name for name in placed & set(listing) if listing[name]["kind"] == "flop"]
    clocked = defaultdict(int)
    misclocked = []
    for name in flops:
        clock = clock_of(net_of.get((name, "CLK")))
        if clock in SPARE_CLOCKS and clock == listing[name]["clock"]:
            clocked[clock] += 1
        else:
            misclocked.append(name)
    report.check(flops and not misclocked and set(clocked) == set(SPARE_CLOCKS),
                 f"spare flops on the related trees ({', '.join(f'{clock} {clocked[clock]}' for clock in SPARE_CLOCKS)}, "
                 f"{len(misclocked)} elsewhere)")

    # One cluster in every open region of the grid
    def centre(names):
        points = []
        for name in names:
            master, _, location, _ = components[name]
            if location is None:
                continue
            width, height = sizes[master]
            points.append((location[0] / dbu + width / 2, location[1] / dbu + height / 2))
        if not points:
            return None
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    centres = {cluster: centre(names) for cluster, names in clusters.items()}
    halo = settings["halo"]
    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in macros.values()]
    columns, rows = int(settings["spare_grid_columns"]), int(settings["spare_grid_rows"])
    width, height = (core[2] - core[0]) / columns, (core[3] - core[1]) / rows
    empty, opened = [], 0
    for column in range(columns):
        for row in range(rows):
            region = (core[0] + column * width, core[1] + row * height,
                      core[0] + (column + 1) * width, core[1] + (row + 1) * height)
            open_share = 1.0 - covered_area(region, keepouts) / (width * height)
            if open_share < settings["spare_open_share"]:
                continue
            opened += 1
            if not any(point and region[0] <= point[0] < region[2] and region[1] <= point[1] < region[3]
                       for point in centres.values()):
                empty.append(f"{column},{row}")
    report.check(opened and not empty, f"a cluster in each of {opened} regions of a {columns} x {rows} grid that are "
                 f"at least {settings['spare_open_share']:.0%} free of macros ({', '.join(empty[:5]) or 'none'} empty)")

    # A cluster of its own beside each control area
    registers = defaultdict(list)
    for name, (master, _, location, _) in components.items():
        if location is None or not master.startswith(("DFF", "SDF")) or name.startswith("spare_"):
            continue
        plain = name.replace("\\", "")
        for area, pattern in plan["areas"].items():
            if pattern.search(plain):
                registers[area].append((location[0] / dbu, location[1] / dbu))
    far = []
    for area in plan["areas"]:
        points = registers.get(area)
        point = centres.get(area)
        if not points or point is None:
            far.append(f"{area} missing")
            continue
        middle = (sorted(x for x, _ in points)[len(points) // 2], sorted(y for _, y in points)[len(points) // 2])
        distance = abs(point[0] - middle[0]) + abs(point[1] - middle[1])
        if distance > CONTROL_REACH:
            far.append(f"{area} {distance:.1f} um")
    report.check(not far, f"a cluster within {CONTROL_REACH} um of the registers' median in each of "
                 f"{len(plan['areas'])} control areas ({', '.join(far[:5]) or 'all'})")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Holds a placed or routed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--flow", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--spares", help="spare listing of the placement, by default spares.rpt beside the DEF")
    parser.add_argument("--eco-spares", metavar="FILE",
                        help="spares that an ECO used, one row per signal pin (spare cluster kind pin net, "
                             "tab separated, - for a pin on no net); every other spare must be free")
    arguments = parser.parse_args()

    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = arguments.lef or sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))) + [
        os.path.join(lef_dir, name + ".lef") for name in ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")]
    sizes, blocks = read_lef_sizes(lefs)
    design = read_def(arguments.def_path)
    settings = read_settings(arguments.flow)

    report = Report()
    missing = [name for name in ("utilization", "aspect", "halo", "channel", "signal_layers") if name not in settings]
    if missing:
        report.check(False, f"flow settings {', '.join(missing)} not found in {arguments.flow}")
        print(f"{report.failures} failed")
        return 1
    core = check_area(report, design, sizes, blocks, settings)
    macros = check_macros(report, design, sizes, blocks, settings, core)
    check_pins(report, design, core, macros)
    check_layers(report, design, settings)
    check_chains(report, design)

    spare_listing = arguments.spares or os.path.join(os.path.dirname(arguments.def_path), "spares.rpt")
    missing = [name for name in ("spare_grid_columns", "spare_grid_rows", "spare_open_share") if name not in settings]
    if missing or not os.path.isfile(spare_listing):
        report.check(False, f"spare plan or listing missing ({', '.join(missing) or spare_listing})")
    else:
        eco_rows = None
        if arguments.eco_spares:
            try:
                eco_rows = read_eco_listing(arguments.eco_spares)
            except (OSError, ValueError) as error:
                report.check(False, f"ECO spare listing unreadable: {error}")
                eco_rows = []
        check_spares(report, design, sizes, read_lef_pins(lefs), settings, read_spare_plan(arguments.flow),
                     read_spare_listing(spare_listing), core, macros, eco_rows)
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
