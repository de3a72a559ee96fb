#!/bin/bash
# ============================================================================
# run.sh : scan shift simulation of a stitched netlist
# ============================================================================
#
# Usage: tests/scan/run.sh NETLIST WORK_DIR

set -euo pipefail

netlist=$(realpath "$1")
work=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
python=${PYTHON:-python3}

mkdir -p "$work"
cd "$work"

# Chains and cell models
"$python" "$here/chains.py" "$netlist" --header chains.svh --report chains.rpt
"$python" "$here/cell_models.py" --output cells

# Simulation
iverilog -g2012 -o scan.vvp -I . \
    -c cells/cells.f \
    "$root"/tb/macros/*.v \
    "$netlist" \
    "$here/scan_tb.sv" 2> compile.log || { tail -20 compile.log; exit 1; }
vvp -n scan.vvp | tee scan.log

grep -q '^scan: PASS' scan.log
