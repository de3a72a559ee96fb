#!/bin/bash
# ============================================================================
# workload.sh : four-state bench runs of a netlist from X
# ============================================================================
#
# Usage: tests/reset/workload.sh NETLIST WORK_DIR [RUN ...]

set -uo pipefail

[ -f "$1" ] || { echo "workload: no netlist $1"; exit 1; }
netlist=$(realpath "$1")
work=$(mkdir -p "$2" && realpath "$2")
shift 2
runs=${*:-workload}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
python=${PYTHON:-python3}
simulate=${SIMULATE_NETLIST:-tools/simulate_netlist.sh}
[[ $simulate = /* ]] || simulate=$root/$simulate
period_ns=0.941176
limit_s=1800

# Cell models and file list
(cd "$work" && "$python" "$root/tests/scan/cell_models.py" --output cells) || exit 1
{
    sed "s|^|$work/|" "$work/cells/cells.f"
    ls "$root"/tb/macros/*.v
    echo "$netlist"
    ls "$root"/tb/*.sv | grep -v marietta_dmx_tb.sv
    echo "$root/tb/marietta_dmx_tb.sv"
} > "$work/files.f"

# Runs

# The testbench reads its cases from the project root.
cd "$root"
failed=0
for run in $runs; do
    log=$work/$run.log
    begin=$(date +%s.%N)
    timeout $limit_s "$simulate" "$work/files.f" marietta_dmx_tb 1 "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
    code=$?
    seconds=$(awk "BEGIN { printf \"%.1f\", $(date +%s.%N) - $begin }")
    last=$(grep -v -e '^FIGURE ' -e '^\s*$' "$log" | tail -1)
    if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        verdict=PASS
    else
        verdict=FAIL
        failed=1
    fi
    if [ $verdict = PASS ]; then
        note=$(grep -m1 '^FIGURE samples' "$log")
    else
        note=$(grep -m1 'BENCH FAIL' "$log" || echo "exit $code: $(tail -1 "$log")")
    fi
    printf '%-4s %-13s %7s s  %s\n' "$verdict" "$run" "$seconds" "$note"
done
exit $failed
