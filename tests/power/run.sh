#!/bin/bash
# ============================================================================
# run.sh : macro access counts of a bench run in the simulator
# ============================================================================
#
# Usage: tests/power/run.sh WORK_DIR [RUN]

set -uo pipefail

work=$(mkdir -p "$1" && realpath "$1")
run=${2:-workload}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${POWER_RTL:-$root/rtl}
simulate=${SIMULATE_TOPS:-tools/simulate_tops.sh}
[[ $simulate = /* ]] || simulate=$root/$simulate
period_ns=0.941176
limit_s=1800
pins=26

# File list

ls "$rtl"/*.sv > /dev/null 2>&1 || { echo "FAIL macro access: no RTL in $rtl"; exit 1; }
sh "$root/tests/bench_files.sh" "$rtl" > "$work/files.f" || { echo "FAIL macro access: no file list"; exit 1; }
echo "$here/macro_access.sv" >> "$work/files.f"

# Run

# The testbench reads its cases from the project root.
cd "$root"
table=$work/macro_access.tsv
log=$work/macro_access.log
rm -f "$table"
timeout $limit_s "$simulate" "$work/files.f" marietta_dmx_tb,macro_access 1 \
    "+test=$run" "+period_ns=$period_ns" "+macro_access=$table" > "$log" 2>&1
code=$?

# Verdict

rows=$( [ -f "$table" ] && tail -n +2 "$table" | wc -l || echo 0)
if [ $code -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || ! grep -q '^MACRO ACCESS PASS' "$log"; then
    echo "FAIL macro access ($run): exit $code, see $log"
    grep -m3 -e 'BENCH FAIL' -e 'MACRO ACCESS FAIL' -e 'error' "$log"
    exit 1
fi
if [ "$rows" -ne $pins ]; then
    echo "FAIL macro access ($run): $rows pins in $table, expected $pins"
    exit 1
fi
grep '^macro access window' "$log"
echo "PASS macro access ($run): $pins macro clock pins in $table"
