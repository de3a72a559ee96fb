#!/bin/bash
# ============================================================================
# workload.sh : four-state bench runs of a netlist from X
# ============================================================================
#
# Usage: tests/reset/workload.sh [--period NS] NETLIST WORK_DIR [RUN ...]

set -uo pipefail

period_ns=0.941176
if [ "${1:-}" = "--period" ]; then
    period_ns=${2:-}
    shift 2
fi
[[ $period_ns =~ ^[0-9]+(\.[0-9]+)?$ ]] || { echo "workload: core period '$period_ns' is not a number of ns"; exit 1; }
[ -f "${1:-}" ] || { echo "workload: no netlist ${1:-}"; exit 1; }
netlist=$(realpath "$1")
work=$(mkdir -p "$2" && realpath "$2")
shift 2
runs=${*:-workload}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
python=${PYTHON:-python3}
simulate=${SIMULATE_NETLIST:-tools/simulate_netlist.sh}
[[ $simulate = /* ]] || simulate=$root/$simulate
limit_s=1800

# Cell models and file list

# The testbench comes first, so that its time unit holds for the bench
# components too, which set none. Listed last they took the simulator's
# default of 1 ns, which rounds their drive offsets to 0.
(cd "$work" && "$python" "$root/tests/scan/cell_models.py" --output cells) || exit 1
{
    echo "$root/tb/marietta_dmx_tb.sv"
    sed "s|^|$work/|" "$work/cells/cells.f"
    ls "$root"/tb/macros/*.v
    echo "$netlist"
    ls "$root"/tb/*.sv | grep -v marietta_dmx_tb.sv
} > "$work/files.f"

# Runs

# The testbench reads its cases from the project root. Besides its own
# verdict, each run must have been clocked at the period asked for, and
# every throughput it prints must reach 2.0 samples per core cycle.
cd "$root"
failed=0
for run in $runs; do
    log=$work/$run.log
    begin=$(date +%s.%N)
    timeout $limit_s "$simulate" "$work/files.f" marietta_dmx_tb 1 "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
    code=$?
    seconds=$(awk "BEGIN { printf \"%.1f\", $(date +%s.%N) - $begin }")
    last=$(grep -v -e '^FIGURE ' -e '^\s*$' "$log" | tail -1)
    clocked=$(sed -n 's/^run .*, clk_core period \([0-9.]*\) ns$/\1/p' "$log" | head -1)
    short=$(awk '$1 == "FIGURE" && $2 ~ /samples_per_cycle$/ && !($3 >= 2.0) { print $2 " " $3 }' "$log" | head -1)
    note=""
    if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
        note=$(grep -m1 'BENCH FAIL' "$log" || echo "exit $code: $(tail -1 "$log")")
    elif [ -z "$clocked" ] || ! awk "BEGIN { exit !($clocked == $period_ns) }"; then
        note="clocked at ${clocked:-no stated} ns, not $period_ns ns"
    elif [ -n "$short" ]; then
        note="$short, below 2.0 samples per core cycle"
    elif [ "$run" = workload ] && ! grep -q '^FIGURE samples_per_cycle ' "$log"; then
        note="no FIGURE samples_per_cycle line"
    fi
    if [ -z "$note" ]; then
        verdict=PASS
        note=$(grep -m1 'samples_per_cycle' "$log")
    else
        verdict=FAIL
        failed=1
    fi
    printf '%-4s %-13s %9s ns %7s s  %s\n' "$verdict" "$run" "$period_ns" "$seconds" "$note"
done
exit $failed
