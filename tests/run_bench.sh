#!/bin/sh
# ============================================================================
# run_bench.sh : builds and runs every top-level testbench run
# ============================================================================

set -u
cd "$(dirname "$0")/.."

RUNS="workload qpsk64 sizes saturation underrun band_enable strobe table core_reset hreset reset_length mixed ring_full random_order silent_band reset_payload reset_cases"
PERIOD_NS=0.941176
BUILD=${BENCH_BUILD:-build/bench}
RTL=${BENCH_RTL:-rtl}
SEED=${BENCH_SEED:-1}
SIMULATOR=0
if [ "${1:-}" = "--simulator" ]; then
    SIMULATOR=1
    shift
fi
[ $# -gt 0 ] && RUNS="$*"

mkdir -p "$BUILD" || exit 1
failed=0

# ----------------------------------------------------------------------------
# Cases must match the reference model
# ----------------------------------------------------------------------------

# Subfolders and the frame reference hold the inputs of other checks, so
# only the generator's files are compared.

rm -rf "$BUILD/cases"
if ! python3 model/generate_cases.py --out "$BUILD/cases" > "$BUILD/cases.log" 2>&1; then
    echo "FAIL cases: the generator failed, see $BUILD/cases.log"
    failed=1
elif diff -q "$BUILD/cases" tests/cases | grep -v -e '^Common subdirectories: ' -e '^Only in tests/cases: .*\.frame$' \
        | grep -v -x -F "$(cd tests/cases && find . -mindepth 1 -maxdepth 1 -type d -printf 'Only in tests/cases: %f\n')" \
        > "$BUILD/cases.diff"; then
    echo "FAIL cases: tests/cases differs from the reference model, see $BUILD/cases.diff"
    failed=1
else
    echo "PASS cases: tests/cases matches the reference model"
fi

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

if ! ls "$RTL"/*.sv > /dev/null 2>&1; then
    echo "FAIL build: no RTL in $RTL"
    exit 1
fi
echo "RTL $RTL"

FILES="$BUILD/files.f"
sh tests/bench_files.sh "$RTL" > "$FILES" || { echo "FAIL build: no file list"; exit 1; }

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

start=$(date +%s.%N)
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
        --top-module marietta_dmx_tb -o bench --Mdir "$BUILD/obj" -f "$FILES" \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" > "$BUILD/build.log" 2>&1; then
    echo "FAIL build: see $BUILD/build.log"
    exit 1
fi
echo "built in $(awk "BEGIN { printf \"%.1f\", $(date +%s.%N) - $start }") s"

total=0
for run in $RUNS; do
    log="$BUILD/run.$run.log"
    begin=$(date +%s.%N)
    "$BUILD/obj/bench" +verilator+seed+1 "+test=$run" "+period_ns=$PERIOD_NS" > "$log" 2>&1
    code=$?
    # A run that stops on an error prints no CPU time, so its wall time is taken.
    seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
    [ -n "$seconds" ] || seconds=$(awk "BEGIN { print $(date +%s.%N) - $begin }")
    total=$(awk "BEGIN { print $total + $seconds }")
    last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^\s*$' "$log" | tail -1)
    if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
        verdict=PASS
    else
        verdict=FAIL
        failed=1
    fi
    printf '%-4s %-13s %6.2f s  %s\n' "$verdict" "$run" "$seconds" \
        "$(grep -m1 -e 'BENCH FAIL' -e '^FIGURE [a-z_]*samples_per_cycle' "$log")"
done
echo "total $total s of simulation in Verilator (limit 40 s)"
awk "BEGIN { exit !($total < 40) }" || { echo "FAIL time: over 40 s"; failed=1; }

# ----------------------------------------------------------------------------
# Second simulator
# ----------------------------------------------------------------------------

if [ $SIMULATOR -eq 1 ]; then
    for run in $RUNS; do
        log="$BUILD/sim.$run.log"
        tools/simulate.sh "$FILES" marietta_dmx_tb "$SEED" "+test=$run" "+period_ns=$PERIOD_NS" > "$log" 2>&1
        code=$?
        if [ $code -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
            verdict=PASS
        else
            verdict=FAIL
            failed=1
        fi
        printf '%-4s %-13s simulator, seed %s  %s\n' "$verdict" "$run" "$SEED" "$(grep -m1 'BENCH FAIL' "$log")"
    done
fi

exit $failed
