#!/usr/bin/env python3
# ============================================================================
# faults.py : layer comparison on damaged copies of a GDS
# ============================================================================

# The copies are written to the work folder at each run and never committed.

import argparse
import os
import re
import subprocess
import sys
import time

import klayout.db as db

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
COMPARE = os.path.join(ROOT, "scripts", "gds_compare.py")

SITE     = 0.054
M2_PITCH = 0.036
STANDARD_CELL = re.compile(r"_ASAP7_75t_[RLS]+$")
NOT_LOGIC = ("FILLER", "TAPCELL", "DECAP")


# ============================================================================
# Damaged copies
# ============================================================================

def moved_cell(source, output):
    """One logic cell moved east by one site."""
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    for instance in top.each_inst():
        name = instance.cell.name
        if STANDARD_CELL.search(name) and not name.startswith(NOT_LOGIC) and instance.size() == 1:
            break
    else:
        sys.exit("faults: no logic cell instance found")
    before = instance.dcplx_trans.disp
    instance.transform(db.DTrans(SITE, 0.0))
    layout.write(output)
    return f"{instance.cell.name} at ({before.x:.3f}, {before.y:.3f}) um moved {SITE} um east"


def moved_wire(source, output):
    """One M2 shape of the top cell moved north by one M2 pitch, so only M2
    changes."""
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    shapes = top.shapes(layout.layer(20, 0))
    shape = next(shapes.each(), None)
    if shape is None:
        sys.exit("faults: no M2 shape in the top cell")
    box = shape.dbbox()
    shape.transform(db.DTrans(0.0, M2_PITCH))
    layout.write(output)
    return f"M2 shape at ({box.left:.3f}, {box.bottom:.3f}) um moved {M2_PITCH} um north"


def new_layer(source, output):
    """A box on V9, which the released layout does not hold."""
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    top.shapes(layout.layer(95, 0)).insert(db.DBox(10.0, 10.0, 10.5, 10.5))
    layout.write(output)
    return "V9 box added at (10, 10) um"


def truncated(source, output):
    with open(source, "rb") as whole, open(output, "wb") as part:
        part.write(whole.read(1 << 20))
    return "first MiB of the file only"


# ============================================================================
# Runs
# ============================================================================

def compare(base, changed, threads, extra, log):
    command = [sys.executable, COMPARE, base, changed, "--threads", str(threads), "--report", log] + extra
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, time.time() - started


def main():
    parser = argparse.ArgumentParser(description="Runs the layer comparison on damaged copies of a GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    base = os.path.abspath(arguments.gds)

    def path(name):
        return os.path.join(arguments.work, name)

    copies = {}
    for name, make in (("moved_cell.gds", moved_cell), ("moved_wire.gds", moved_wire),
                       ("new_layer.gds", new_layer), ("truncated.gds", truncated)):
        copies[name] = make(base, path(name))
        print(f"copy {name}: {copies[name]}")

    # Case, changed file, options, exit code wanted, lines the output must hold
    cases = [
        ("unchanged", base, [], 0, [r"^gds_compare: PASS"]),
        ("moved cell", path("moved_cell.gds"), [], 1,
         [r"^FAIL  base layer Active ", r"^FAIL  base layer Gate ", r"^masks that differ: .*\bActive\b"]),
        ("moved M2 shape", path("moved_wire.gds"), [], 0, [r"^masks that differ: M2$"]),
        ("moved M2 shape, M2 allowed", path("moved_wire.gds"), ["--allowed", "M2,V1"], 0, [r"^gds_compare: PASS"]),
        ("moved M2 shape, M3 allowed", path("moved_wire.gds"), ["--allowed", "M3"], 1,
         [r"^FAIL  M2 20/0 differs and is not allowed"]),
        ("layer in one file", path("new_layer.gds"), [], 1, [r"^FAIL  V9 95/0 in the changed file only"]),
        ("truncated file", path("truncated.gds"), [], 2, [r"^gds_compare: FAIL, cannot compare"]),
        ("missing file", path("absent.gds"), [], 2, [r"^gds_compare: FAIL, cannot compare"]),
    ]

    passed = failed = 0
    for number, (label, changed, extra, wanted, expected) in enumerate(cases):
        status, output, seconds = compare(base, changed, arguments.threads, extra, path(f"case{number}.rpt"))
        missing = [pattern for pattern in expected if not re.search(pattern, output, re.M)]
        good = status == wanted and not missing
        print(f"{'PASS' if good else 'FAIL'}  {label}: exit {status}, wanted {wanted}, {seconds:.0f} s"
              + (f", missing {missing}" if missing else ""))
        for line in output.splitlines():
            if line.startswith(("FAIL", "masks that differ", "gds_compare:")):
                print(f"      {line}")
        if good:
            passed += 1
        else:
            failed += 1
            print(output)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
