#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : list of the hand-off files with hashes and corners
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys

# Sources whose edits change the views without a new layout
SOURCES = ["constraints", "flow/handoff.mk", "flow/handoff.tcl", "flow/handoff_constraints.tcl",
           "flow/handoff_check.tcl", "scripts/handoff_liberty.py", "scripts/handoff_derate.py",
           "scripts/handoff_check.py", "scripts/handoff_manifest.py"]
CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}
MODES   = {"func": ("functional", "1.0625 GHz"), "func1250": ("functional", "1.25 GHz"),
           "shift": ("scan shift", "any")}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def describe(name):
    match = re.match(r"marietta_dmx_(func|func1250|shift)_(ss|tt|ff)\.(lib|sdc|model\.sdc)$", name)
    if match:
        mode, corner, kind = match.groups()
        what = {"lib": "timing model", "sdc": "constraints of the netlist",
                "model.sdc": "constraints of the model"}[kind]
        return (*MODES[mode], CORNERS[corner], what)
    what = {"marietta_dmx.gds": "layout, macros as empty cells", "marietta_dmx.lef": "abstract",
            "marietta_dmx.v": "netlist without fill and taps", "marietta_dmx.spef": "parasitics"}.get(name)
    if what is None:
        sys.exit(f"handoff_manifest: no description for {name}")
    return "any", "any", "any", what


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    commit = git("rev-parse", "--short=12", "HEAD").strip()
    changed = git("status", "--porcelain", "--", *SOURCES).rstrip("\n")
    if changed:
        commit += " with local changes to " + ", ".join(line[3:] for line in changed.splitlines())

    layout = None
    with open(arguments.stamp) as stamp:
        for line in stamp:
            digest, path = line.split()
            if path.endswith("/marietta_dmx.odb"):
                layout = f"{os.path.dirname(path)}, marietta_dmx.odb {digest[:12]}"
    if layout is None:
        sys.exit(f"handoff_manifest: {arguments.stamp} names no final database")

    names = sorted(name for name in os.listdir(arguments.folder)
                   if name != os.path.basename(arguments.output) and not name.startswith("."))
    rows = [("file", "sha256", "mode", "grade", "corner", "contents")]
    for name in names:
        rows.append((name, sha256(os.path.join(arguments.folder, name)), *describe(name)))

    widths = [max(len(row[index]) for row in rows) for index in range(5)]
    lines = [
        "# marietta_dmx hand-off views, written by scripts/handoff_manifest.py (make handoff)",
        f"# commit: {commit}",
        f"# layout: {layout}",
        "",
    ]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row[:5], widths)) + "  " + row[5])
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(names)} files in {arguments.output}")


if __name__ == "__main__":
    main()
