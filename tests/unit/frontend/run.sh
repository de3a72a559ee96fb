#!/usr/bin/env bash
# ============================================================================
# run.sh : front end unit testbench runner
# ============================================================================
#
# Usage: run.sh [verilator|four-state] [seed ...]
#
# The four-state run calls tools/simulate.sh, or the command in
# $FOUR_STATE_SIM, with the file list, the top module, a seed and the
# plusargs, in that order. FRONTEND_RTL names another RTL folder and
# FRONTEND_CASES a list of cases.

set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
repo="$(cd "$here/../../.." && pwd)"
mode="${1:-verilator}"
shift || true
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
    seeds=(1 2)
fi
build="${FRONTEND_BUILD:-$repo/build/unit_frontend}"
rtl="$(cd "${FRONTEND_RTL:-$repo/rtl}" && pwd)"
four_state="${FOUR_STATE_SIM:-$repo/tools/simulate.sh}"

cases=(mixed backpressure drops dense edges reconfig)
for points in 64 128 256 512; do
    for bits in 0 1 2 3 4 5 6 7 8; do
        cases+=("rate${points}_$bits")
    done
done
if [ -n "${FRONTEND_CASES:-}" ]; then
    read -r -a cases <<< "$FRONTEND_CASES"
fi

if [ "$mode" = four-state ] && [ ! -x "${four_state%% *}" ]; then
    echo "FAIL: $four_state cannot be run, the four-state run cannot start"
    exit 1
fi

mkdir -p "$build"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

cat > "$build/files.f" <<LIST
$repo/tb/cells/asap7_cells.sv
$repo/tb/macros/fakeram_256x64.v
$repo/tb/macros/fakeregfile_128x64.v
$rtl/dmx_clock_gate.sv
$rtl/dmx_ram_256x64.sv
$rtl/dmx_regfile_128x64.sv
$rtl/dmx_ingress.sv
$rtl/dmx_payload_fifo.sv
$rtl/dmx_unpacker.sv
$rtl/dmx_mapper_point.sv
$rtl/dmx_mapper_table.sv
$rtl/dmx_mapper.sv
$rtl/dmx_front_end.sv
$here/tb_front_end.sv
LIST

case "$mode" in
    verilator)
        verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
            --top-module tb_front_end -f "$build/files.f" \
            -Mdir "$build/verilator" -o tb_front_end > "$build/verilator.log" 2>&1 \
            || { tail -20 "$build/verilator.log"; exit 1; }
        ;;
    four-state)
        ;;
    *)
        echo "usage: run.sh [verilator|four-state] [seed ...]"
        exit 2
        ;;
esac

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

passed_runs=0
failed_runs=0
for seed in "${seeds[@]}"; do
    for name in "${cases[@]}"; do
        vectors="$build/vectors_${name}_$seed"
        log="$build/${mode}_${name}_$seed.log"
        python3 "$here/gen_vectors.py" "$name" --seed "$seed" --out "$vectors" > /dev/null

        status=0
        if [ "$mode" = verilator ]; then
            "$build/verilator/tb_front_end" "+vectors=$vectors" "+verilator+seed+$seed" \
                "+verilator+rand+reset+2" > "$log" 2>&1 || status=$?
        else
            (cd "$build" && $four_state "$build/files.f" tb_front_end "$seed" "+vectors=$vectors") \
                > "$log" 2>&1 || status=$?
        fi

        if [ $status -eq 0 ] && grep -q '^PASS' "$log"; then
            echo "PASS  $name seed $seed  $(grep '^groups' "$log")"
            passed_runs=$((passed_runs + 1))
        else
            echo "FAIL  $name seed $seed  (see $log)"
            grep -m 2 '^ERROR' "$log" | sed 's/^/      /' || true
            failed_runs=$((failed_runs + 1))
        fi
        grep -E '^(symbol time|configuration switches)' "$log" | sed 's/^/      /' || true
    done
done

echo "frontend: $passed_runs passed, $failed_runs failed"
[ $failed_runs -eq 0 ]
