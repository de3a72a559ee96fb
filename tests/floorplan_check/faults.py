#!/usr/bin/env python3
# ============================================================================
# faults.py : floorplan check on damaged copies of a placed DEF
# ============================================================================

# The copies are written to the work folder at each run and never committed.

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
sys.path.insert(0, os.path.dirname(CHECK))
import check_floorplan  # noqa: E402

PLACE = re.compile(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r" ?\(\s*(\S+)\s+(\S+)\s*\)")

WIDENING       = 1.15
REMOVED_SHARE  = 0.05
REMOVED_LOGIC  = ("FA", "AO32", "AO332", "OA332")
MACRO_DROP     = 1.08
CLOCK_SHIFT    = 5.0


# ============================================================================
# Editable DEF
# ============================================================================

class Layout:
    """The lines of a DEF, with the line that places each component and pin."""

    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.components, self.pins, self.sections = {}, {}, {}
        section, pin = None, None
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    self.sections[section] = index
                continue
            if words[:2] == ["END", section]:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                self.components[words[1]] = index
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                if PLACE.search(line) and pin not in self.pins:
                    self.pins[pin] = index
        self.removed = set()

    def place_of(self, index):
        match = PLACE.search(self.lines[index])
        return int(match.group(2)), int(match.group(3)), match.group(4)

    def set_place(self, index, x, y, orient):
        self.lines[index] = PLACE.sub(lambda match: f"+ {match.group(1)} ( {x} {y} ) {orient}",
                                      self.lines[index], count=1)

    def component(self, name):
        return self.place_of(self.components[name])

    def move_component(self, name, x, y, orient=None):
        orient = orient or self.component(name)[2]
        self.set_place(self.components[name], x, y, orient)

    def pin(self, name):
        return self.place_of(self.pins[name])

    def move_pin(self, name, x, y):
        self.set_place(self.pins[name], x, y, self.pin(name)[2])

    def remove(self, names):
        self.removed |= set(names)
        for name in names:
            self.lines[self.components[name]] = None
        self.lines[self.sections["COMPONENTS"]] = f"COMPONENTS {len(self.components) - len(self.removed)} ;"

        # Connections of the removed cells leave their nets
        def keep(match):
            return "" if match.group(1) in self.removed else match.group(0)
        for index in range(self.sections["NETS"] + 1, len(self.lines)):
            if self.lines[index].startswith("END NETS"):
                break
            self.lines[index] = CONNECTION.sub(keep, self.lines[index])

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(line for line in self.lines if line is not None))


# ============================================================================
# Damage
# ============================================================================

class Floorplan:
    """Sizes, macro outlines and core of the undamaged DEF."""

    def __init__(self, path):
        lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = sorted(name for name in os.listdir(lef_dir) if re.match(r"asap7sc7p5t_28_.*_1x_.*\.lef$", name))
        lefs += [name + ".lef" for name in ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")]
        self.sizes, self.blocks = check_floorplan.read_lef_sizes([os.path.join(lef_dir, name) for name in lefs])
        self.design = check_floorplan.read_def(path)
        self.dbu = int(self.design["dbu"])
        rows = self.design["rows"]
        self.core = (round(min(row[0] for row in rows)), round(min(row[1] for row in rows)),
                     round(max(row[0] + row[2] * row[3] for row in rows)),
                     round(max(row[1] for row in rows) + 0.27 * self.dbu))
        self.macros = {name: [value * self.dbu for value in check_floorplan.outline(self.design, self.sizes, name)]
                       for name, (master, *_) in self.design["components"].items() if master in self.blocks}

    def north_macros(self):
        return sorted((name for name, box in self.macros.items() if abs(box[3] - self.core[3]) < 1),
                      key=lambda name: self.macros[name][0])

    def plain_cell(self):
        """A logic cell on no chain and in no spare cluster."""
        return next(name for name, (master, *_) in sorted(self.design["components"].items())
                    if master.startswith("NAND2") and not name.startswith(check_floorplan.SPARE_PREFIX))


def cells_removed(layout, floorplan):
    core_area = (floorplan.core[2] - floorplan.core[0]) * (floorplan.core[3] - floorplan.core[1]) / floorplan.dbu ** 2
    removed, area = [], 0.0
    for name, (master, *_) in sorted(floorplan.design["components"].items()):
        if area >= REMOVED_SHARE * core_area:
            break
        if master.startswith(REMOVED_LOGIC) and not name.startswith(check_floorplan.SPARE_PREFIX):
            width, height = floorplan.sizes[master]
            removed.append(name)
            area += width * height
    layout.remove(removed)
    return f"{len(removed)} logic cells of {area:.0f} um2 taken out", r"^FAIL  utilization "


def core_widened(layout, floorplan):
    core_x0, core_x1 = floorplan.core[0], floorplan.core[2]
    new_x1 = core_x0
    for index, line in enumerate(layout.lines):
        words = line.split() if line else []
        if words[:1] == ["ROW"]:
            x, count, step = int(words[3]), int(words[7]), int(words[11])
            words[3] = str(core_x0 + round((x - core_x0) * WIDENING / step) * step)
            words[7] = str(round(count * WIDENING))
            new_x1 = max(new_x1, int(words[3]) + int(words[7]) * step)
            layout.lines[index] = " ".join(words)

    # The die grows by as much as the rows, so the margin stays.
    for index, line in enumerate(layout.lines):
        if line and line.startswith("DIEAREA"):
            die = [int(word) for word in line.split() if re.fullmatch(r"-?\d+", word)]
            layout.lines[index] = f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2] + new_x1 - core_x1} {die[3]} ) ;"
    return (f"rows and die widened by {WIDENING - 1:.0%}, core {(new_x1 - core_x0) / floorplan.dbu:.3f} um wide",
            r"^FAIL  utilization ")


def macro_rotated(layout, floorplan):
    name = next(name for name in floorplan.north_macros() if layout.component(name)[2] == "N")
    x, y, _ = layout.component(name)
    layout.move_component(name, x, y, "S")
    return f"{name} turned from N to S", rf"^FAIL  macro {re.escape(name)}: FIXED S"


def macro_moved(layout, floorplan):
    name = floorplan.north_macros()[0]
    x, y, _ = layout.component(name)
    layout.move_component(name, x, y - round(MACRO_DROP * floorplan.dbu))
    return f"{name} moved {MACRO_DROP} um down from the top core edge", rf"^FAIL  macro {re.escape(name)}: "


def cell_in_halo(layout, floorplan):
    name = floorplan.north_macros()[0]
    box = floorplan.macros[name]
    cell = floorplan.plain_cell()
    row_height = round(0.27 * floorplan.dbu)
    x = round((box[0] + box[2]) / 2 / 54) * 54
    y = floorplan.core[1] + (int(box[1] - floorplan.core[1]) // row_height - 4) * row_height
    layout.move_component(cell, x, y)
    return (f"{cell} placed {(box[1] - y) / floorplan.dbu:.2f} um below {name}",
            r"^FAIL  no cell centre inside a macro halo")


def converter_pin_west(layout, floorplan):
    name = "dac_level[0]"
    _, y, _ = layout.pin(name)
    layout.move_pin(name, 42, y)
    return f"{name} moved to the west edge", rf"^FAIL  pins on their interface's edge \(.*{re.escape(name)} on west"


def ahb_pin_over_macro(layout, floorplan):
    name = "ahb_haddr[0]"
    macro = floorplan.north_macros()[-1]
    box = floorplan.macros[macro]
    _, y, _ = layout.pin(name)
    layout.move_pin(name, 12 + round((box[0] + box[2]) / 2 / 48) * 48, y)
    return f"{name} moved over {macro}", r"^FAIL  AHB pins in the gap of the north row \(1 over a macro\)"


def clock_off_centre(layout, floorplan):
    x, y, _ = layout.pin("clk_core")
    layout.move_pin("clk_core", x + round(CLOCK_SHIFT * floorplan.dbu), y)
    return f"clk_core moved {CLOCK_SHIFT} um east", r"^FAIL  clk_core at x "


FAULTS = [cells_removed, core_widened, macro_rotated, macro_moved, cell_in_halo,
          converter_pin_west, ahb_pin_over_macro, clock_off_centre]


# ============================================================================
# Runs
# ============================================================================

# The damaged copies lie away from the placement's spare listing, which is
# named so that only the planted fault can fail them.
def run_check(path, flow, spares):
    result = subprocess.run([sys.executable, CHECK, "--def", path, "--flow", flow, "--spares", spares],
                            capture_output=True, text=True)
    lines = result.stdout.splitlines()
    finished = bool(lines) and re.fullmatch(r"\d+ failed", lines[-1]) is not None
    return result.returncode, finished, [line for line in lines if line.startswith("FAIL")]


def main():
    parser = argparse.ArgumentParser(description="Runs the floorplan check on damaged copies of a placed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--work", help="folder of the damaged copies")
    parser.add_argument("--flow", default=os.path.join(ROOT, "flow"))
    parser.add_argument("--write", metavar="FAULT", choices=[fault.__name__ for fault in FAULTS],
                        help="only write the copy with this fault, to --output")
    parser.add_argument("--output")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.def_path):
        print(f"faults: FAIL, no DEF {arguments.def_path}")
        return 1
    floorplan = Floorplan(arguments.def_path)

    if arguments.write:
        if not arguments.output:
            parser.error("--write needs --output")
        layout = Layout(arguments.def_path)
        description, _ = globals()[arguments.write](layout, floorplan)
        layout.write(arguments.output)
        print(f"faults: {arguments.write}, {description}: written to {arguments.output}")
        return 0
    if not arguments.work:
        parser.error("--work is needed to run the faults")
    os.makedirs(arguments.work, exist_ok=True)

    status = 0
    spares = os.path.join(os.path.dirname(os.path.abspath(arguments.def_path)), "spares.rpt")
    code, finished, failures = run_check(arguments.def_path, arguments.flow, spares)
    print(f"faults: undamaged, exit {code}, {len(failures)} failed")
    for line in failures:
        print(f"    {line}")
    if code != 0 or not finished:
        status = 1

    for fault in FAULTS:
        layout = Layout(arguments.def_path)
        description, expected = fault(layout, floorplan)
        path = os.path.join(arguments.work, f"{fault.__name__}.def")
        layout.write(path)
        code, finished, failures = run_check(path, arguments.flow, spares)
        named = any(re.search(expected, line) for line in failures)
        caught = code == 1 and finished and named
        print(f"faults: {fault.__name__}, {description}: exit {code}, {len(failures)} failed"
              + ("" if caught else ", NOT CAUGHT" if not failures else ", NOT CAUGHT on its own item"))
        for line in failures:
            print(f"    {line}")
        if not caught:
            status = 1
    print("faults: PASS" if status == 0 else "faults: FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
