#!/bin/bash
# ============================================================================
# run.sh : four-state reset simulation of a netlist
# ============================================================================
#
# Usage: tests/reset/run.sh NETLIST WORK_DIR

set -euo pipefail

netlist=$(realpath "$1")
work=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
python=${PYTHON:-python3}

mkdir -p "$work"
cd "$work"

# Cell models
"$python" "$root/tests/scan/cell_models.py" --output cells
{
    cat cells/cells.f
    ls "$root"/tb/macros/*.v
    echo "$netlist"
    echo "$here/reset_tb.sv"
} > files.f

# Simulation
status=0
"$root/tools/simulate_netlist.sh" files.f reset_tb 1 > reset.log 2>&1 || status=$?
grep '^reset:' reset.log || tail -20 reset.log
if [ "$status" -ne 0 ] || ! grep -q '^reset: PASS' reset.log; then
    echo "reset: simulation failed (exit $status)"
    exit 1
fi
