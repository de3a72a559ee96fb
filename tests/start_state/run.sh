#!/bin/bash
# ============================================================================
# run.sh : bench runs of the RTL from random and all-ones start states
# ============================================================================
#
# Usage: tests/start_state/run.sh WORK_DIR [RUN ...]

set -uo pipefail

work=$(mkdir -p "$1" && realpath "$1")
shift
runs=${*:-workload qpsk64 sizes saturation underrun band_enable strobe table core_reset hreset reset_length}
seeds=${START_SEEDS:-2 3 5}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
simulate=${SIMULATE_START:-tools/simulate_start.sh}
[[ $simulate = /* ]] || simulate=$root/$simulate
period_ns=0.941176
limit_s=600

cd "$root"

# Default start

# The bench script checks the cases, builds the Verilator model and runs
# every run from its default start (all zeros), which the variants below
# are held to.
BENCH_BUILD=$work/bench sh tests/run_bench.sh $runs > "$work/default.log" 2>&1
status=$?
cat "$work/default.log"
if [ $status -ne 0 ] || [ ! -x "$work/bench/obj/bench" ]; then
    echo "start: the default-start runs failed, so no start state was tried"
    exit 1
fi

# Start states

starts="ones"
for seed in $seeds; do
    starts="$starts random:$seed"
done
passed=0
failed=0
misses=""

record() {
    local simulator=$1 start=$2 run=$3 log=$4 code=$5 begin=$6
    local seconds last result=PASS note=""
    seconds=$(awk "BEGIN { printf \"%.1f\", $(date +%s.%N) - $begin }")
    last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^\s*$' "$log" | tail -1)
    if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        note=$(grep -m1 'BENCH FAIL' "$log" || echo "exit $code: $(tail -1 "$log")")
        misses="$misses $simulator/$start/$run"
    fi
    printf '%-4s %-9s %-10s %-13s %6s s  %s\n' "$result" "$simulator" "$start" "$run" "$seconds" "$note"
}

# Verilator 5.046 starts a register that drives a module output directly at
# zero whatever +verilator+rand+reset asks, so only the simulator's
# two-state start reaches those registers.
for run in $runs; do
    for start in $starts; do
        case $start in
            ones) options="+verilator+rand+reset+1 +verilator+seed+1" ;;
            *)    options="+verilator+rand+reset+2 +verilator+seed+${start#random:}" ;;
        esac
        log=$work/verilator.${start/:/_}.$run.log
        begin=$(date +%s.%N)
        timeout $limit_s "$work/bench/obj/bench" $options "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
        record verilator "$start" "$run" "$log" $? "$begin"
    done

    for start in $starts; do
        case $start in
            ones) state=1 ;;
            *)    state=$start ;;
        esac
        log=$work/simulator.${start/:/_}.$run.log
        begin=$(date +%s.%N)
        timeout $limit_s "$simulate" "$work/bench/files.f" marietta_dmx_tb marietta_dmx "$state" 1 \
            "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
        record simulator "$start" "$run" "$log" $? "$begin"
    done
done

[ $failed -eq 0 ] || echo "start: misses:$misses"
echo "start: $passed passed, $failed failed"
[ $failed -eq 0 ]
