#!/bin/bash
# ============================================================================
# run.sh : builds the rules testbench and runs it at each core period
# ============================================================================
# usage: tests/rules/run.sh [--period NS] [RUN ...]

set -u
TIMEFORMAT=%U+%S
cd "$(dirname "$0")/../.."

RUNS="service clip_change reset_entry"
PERIODS="0.941176 0.8"
if [ "${1:-}" = "--period" ]; then
    PERIODS=${2:-}
    shift 2
fi
[ $# -gt 0 ] && RUNS="$*"
BUILD=${RULES_BUILD:-build/rules}
RTL=${RULES_RTL:-rtl}
LIMIT_S=300

for period in $PERIODS; do
    echo "$period" | grep -q -x '[0-9]*\.\{0,1\}[0-9]\{1,\}' || { echo "FAIL period: '$period' is not a number of ns"; exit 1; }
done
mkdir -p "$BUILD" || exit 1

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

# The bench comes first, so that its time unit holds for the components. The
# rest is the top-level testbench's list without its top.
if ! ls "$RTL"/*.sv > /dev/null 2>&1; then
    echo "FAIL build: no RTL in $RTL"
    exit 1
fi
echo "RTL $RTL"

FILES="$BUILD/files.f"
for file in rules_tb.sv symbol_source.sv clip_monitor.sv; do
    echo "$(pwd)/tests/rules/$file"
done > "$FILES"
sh tests/bench_files.sh "$RTL" > "$BUILD/bench_files.f" || { echo "FAIL build: no file list"; exit 1; }
grep -v '/tb/marietta_dmx_tb\.sv$' "$BUILD/bench_files.f" >> "$FILES"

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

start=$(date +%s.%N)
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
        --top-module rules_tb -o rules --Mdir "$BUILD/obj" -f "$FILES" \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" > "$BUILD/build.log" 2>&1; then
    echo "FAIL build: see $BUILD/build.log"
    exit 1
fi
echo "built in $(awk "BEGIN { printf \"%.1f\", $(date +%s.%N) - $start }") s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes only with exit code 0 and BENCH PASS as the last line of the
# bench, the lines that Verilator adds for $finish and $error left aside.
# CPU time is the user and system time of the whole process.
bench_last() {
    grep -v -e '^- ' -e '%Error: [^ ]*rules_tb\.sv:[0-9]*: ' -e '^Aborting\.\.\.$' -e '^\s*$' "$1" | tail -1
}

failed=0
for period in $PERIODS; do
    for run in $RUNS; do
        log="$BUILD/run.$run.$period.log"
        { time timeout $LIMIT_S "$BUILD/obj/rules" +verilator+seed+1 "+test=$run" "+period_ns=$period" \
              > "$log" 2>&1; } 2> "$BUILD/time.txt"
        code=$?
        seconds=$(awk -F+ '{ printf "%.2f", $1 + $2 }' "$BUILD/time.txt")
        last=$(bench_last "$log")
        if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
            printf 'PASS %-12s %8s ns  cpu %5s s\n' "$run" "$period" "$seconds"
        else
            failed=1
            [[ $last == "BENCH FAIL"* ]] || last="no verdict, last line: $last"
            printf 'FAIL %-12s %8s ns  cpu %5s s  exit %d  %s\n' "$run" "$period" "$seconds" $code "$last"
        fi
    done
done
exit $failed
