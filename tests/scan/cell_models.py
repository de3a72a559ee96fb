# ============================================================================
# cell_models.py : run-time copies of the kit cell models
# ============================================================================

# The kit ships models of its RVT cells only. The netlist also holds LVT and
# SLVT cells, whose logic is the same, so each model file is copied once per
# flavour with the cell names changed. The copies go to a build folder and
# are never committed.
#
# Every register output gets a delay of one time step. The clock trees of a
# netlist run in zero time, and a register that switched in the same step
# as its clock would race the register that it feeds.

import argparse
import glob
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

source_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
sources = sorted(glob.glob(os.path.join(source_dir, "asap7sc7p5t_*_RVT_TT_*.v")))
if not sources:
    raise SystemExit(f"cell_models: no cell models in {source_dir}")

register_output = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)

os.makedirs(arguments.output, exist_ok=True)
written = []
for source in sources:
    with open(source) as handle:
        text = handle.read()
    if "SEQ" in os.path.basename(source):
        text = register_output.sub(r"\1buf #(0.01) (\2, \3);", text)
    for flavour in ("R", "L", "SL"):
        copy = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")
        name = os.path.basename(source).replace("_RVT_", f"_{flavour}VT_")
        path = os.path.join(arguments.output, name)
        with open(path, "w") as handle:
            handle.write(copy)
        written.append(path)

with open(os.path.join(arguments.output, "cells.f"), "w") as handle:
    handle.write("\n".join(written) + "\n")
print(f"cell_models: {len(written)} files in {arguments.output}")
