#!/bin/bash
# ============================================================================
# gates.sh : macro clock gates against port enables, several runs
# ============================================================================
#
# Usage: tests/power/gates.sh WORK_DIR RUN [RUN ...]
# A RUN is the value of +test, as the bench entries of design.json give it.

set -uo pipefail

work=$(mkdir -p "$1" && realpath "$1")
shift
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${GATES_RTL:-$root/rtl}
simulate=${SIMULATE_TOPS:-tools/simulate_tops.sh}
[[ $simulate = /* ]] || simulate=$root/$simulate
period_ns=0.941176
limit_s=600
pins=20

[ $# -gt 0 ] || { echo "FAIL macro gates: no run given"; exit 1; }

# File list

ls "$rtl"/*.sv > /dev/null 2>&1 || { echo "FAIL macro gates: no RTL in $rtl"; exit 1; }
echo "RTL $rtl"
sh "$root/tests/bench_files.sh" "$rtl" > "$work/files.f" || { echo "FAIL macro gates: no file list"; exit 1; }
echo "$here/macro_gates.sv" >> "$work/files.f"

# Runs

# The testbench reads its cases from the project root.
cd "$root"
summary=$work/summary.tsv
printf 'run\texit\tbench\tgates\tpins\tseconds\n' > "$summary"
failed=0

for run in "$@"; do
    label=${run%%,*}
    mkdir -p "$work/$label"
    table=$work/$label/macro_gates.tsv
    log=$work/$label/macro_gates.log
    rm -f "$table"

    begin=$(date +%s.%N)
    timeout $limit_s "$simulate" "$work/files.f" marietta_dmx_tb,macro_gates 1 \
        "+test=$run" "+period_ns=$period_ns" "+macro_gates=$table" > "$log" 2>&1
    code=$?
    seconds=$(awk "BEGIN { printf \"%.1f\", $(date +%s.%N) - $begin }")

    bench=none
    grep -q '^BENCH PASS' "$log" && bench=PASS
    grep -q '^BENCH FAIL' "$log" && bench=FAIL
    gates=none
    grep -q '^MACRO GATES PASS' "$log" && gates=PASS
    grep -q 'MACRO GATES FAIL' "$log" && gates=FAIL
    rows=$( [ -f "$table" ] && tail -n +2 "$table" | wc -l || echo 0)
    printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$run" $code $bench $gates $rows $seconds >> "$summary"

    echo
    echo "run $run ($seconds s)"
    if [ "$rows" -gt 0 ]; then
        awk -F'\t' '{ printf "  %-60s %-4s %-8s %9s %9s %9s %6s %6s %6s %6s\n",
                      $1, $2, $3, $4, $5, $6, $7, $8, $9, $10 }' "$table"
    fi
    grep -o 'MACRO GATES FAIL.*' "$log" | sed 's/^/  /'
    grep -m1 '^BENCH FAIL' "$log" | sed 's/^/  /'

    if [ $code -eq 0 ] && [ $bench = PASS ] && [ $gates = PASS ] && [ "$rows" -eq $pins ]; then
        echo "PASS macro gates ($run): $pins gated pins, every edge with its access and every access with its edge"
    else
        echo "FAIL macro gates ($run): exit $code, bench $bench, gates $gates, $rows of $pins pins, see $log"
        failed=1
    fi
done

echo
if [ $failed -ne 0 ]; then
    echo "FAIL macro gates: see $summary"
    exit 1
fi
echo "PASS macro gates: $# runs, see $summary"
