#!/usr/bin/env python3
# ============================================================================
# spare_report.py : spare cells of a layout, their count and area
# ============================================================================

import argparse
import glob
import os
import sys
from collections import defaultdict

import check_floorplan as floorplan


def main():
    parser = argparse.ArgumentParser(description="Counts the spare cells of a DEF and holds them to the placement's listing.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True, help="spare listing written at placement")
    parser.add_argument("--flow", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
    arguments = parser.parse_args()

    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))) + [
        os.path.join(lef_dir, name + ".lef") for name in ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")]
    sizes, blocks = floorplan.read_lef_sizes(lefs)
    design = floorplan.read_def(arguments.def_path)
    listing = floorplan.read_spare_listing(arguments.spares)
    settings = floorplan.read_settings(arguments.flow)
    plan = floorplan.read_spare_plan(arguments.flow)
    components = design["components"]

    # ========================================================================
    # Areas
    # ========================================================================

    dbu = design["dbu"]
    rows = design["rows"]
    core = (min(row[0] for row in rows) / dbu, min(row[1] for row in rows) / dbu,
            max(row[0] + row[2] * row[3] for row in rows) / dbu, max(row[1] for row in rows) / dbu + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    def area(master):
        width, height = sizes[master]
        return width * height

    used = sum(area(master) for master, *_ in components.values() if not master.startswith("FILLER"))
    function_cells = sum(1 for name, (master, *_) in components.items()
                         if not name.startswith("spare_") and master not in blocks
                         and not master.startswith(("TAPCELL", "FILLER")))

    count = defaultdict(int)
    kind_area = defaultdict(float)
    masters = {}
    clocks = defaultdict(int)
    for name, entry in listing.items():
        if name not in components:
            continue
        master = components[name][0]
        count[entry["kind"]] += 1
        kind_area[entry["kind"]] += area(master)
        masters[entry["kind"]] = master
        if entry["kind"] == "flop":
            clocks[entry["clock"]] += 1

    kinds = list(plan["kinds"]) + ["tie"]
    print(f"{'kind':<6} {'master':<22} {'count':>6} {'area um2':>9}")
    for kind in kinds:
        print(f"{kind:<6} {masters.get(kind, '-'):<22} {count[kind]:>6} {kind_area[kind]:>9.2f}")
    total = sum(count.values())
    total_area = sum(kind_area.values())
    spares = total - count["tie"]
    clusters = len({entry["cluster"] for entry in listing.values()})
    print(f"{'total':<6} {'':<22} {total:>6} {total_area:>9.2f}")
    print()
    print(f"clusters         {clusters}")
    print(f"spare flops      " + ", ".join(f"{clock} {clocks[clock]}" for clock in floorplan.SPARE_CLOCKS))
    print(f"spare cells      {spares} without ties, {spares / function_cells:.2%} of {function_cells} function cells")
    print(f"spare area       {total_area:.1f} um2, {100 * total_area / core_area:.2f} points of the core's "
          f"{100 * used / core_area:.1f}% utilization, {total_area / used:.2%} of the used area")

    # ========================================================================
    # Integrity on this layout
    # ========================================================================

    print()
    sys.stdout.flush()
    macros = {name: floorplan.outline(design, sizes, name)
              for name, (master, *_) in components.items() if master in blocks}
    report = floorplan.Report()
    floorplan.check_spares(report, design, sizes, floorplan.read_lef_pins(lefs), settings, plan, listing, core, macros)
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
