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
simulate=${SIMULATE_NETLIST:-tools/simulate_netlist.sh}
[[ $simulate = /* ]] || simulate=$root/$simulate

mkdir -p "$work"
cd "$work"

# Chains and cell models
"$python" "$here/chains.py" "$netlist" --header chains.svh --report chains.rpt
"$python" "$here/cell_models.py" --output cells
{
    echo "+incdir+$PWD"
    cat cells/cells.f
    ls "$root"/tb/macros/*.v
    echo "$netlist"
    echo "$here/scan_tb.sv"
} > files.f

# Simulation
status=0
"$simulate" files.f scan_tb 1 > scan.log 2>&1 || status=$?
grep '^scan:' scan.log || tail -20 scan.log
if [ "$status" -ne 0 ] || ! grep -q '^scan: PASS' scan.log; then
    echo "scan: simulation failed (exit $status)"
    exit 1
fi
