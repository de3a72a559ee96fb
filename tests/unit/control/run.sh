#!/usr/bin/env bash
# ============================================================================
# run.sh : builds and runs the control testbench
# ============================================================================
#
# Usage: run.sh [SEED ...]
# Runs each seed in Verilator and in the four-state simulator. The second
# is reached through FOUR_STATE_SIM, a command taking a file list, a top
# module and a seed; the tool set-up provides it. Without it this script
# fails, because a check that cannot run must not pass.

set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-/var/cache/dmx_control/unit}
SEEDS=("$@")
if [ ${#SEEDS[@]} -eq 0 ]; then
    SEEDS=(1 2 3)
fi

cd "$ROOT"
mkdir -p "$BUILD"

# Register map model
python3 tests/unit/control/check_model.py

# Two-state run
verilator --binary --timing -j 4 --timescale 1ps/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --top-module tb_control -f tests/unit/control/files.f \
    --Mdir "$BUILD/verilator" -o tb_control > "$BUILD/verilator.log" 2>&1 \
    || { tail -n 40 "$BUILD/verilator.log"; exit 1; }

for seed in "${SEEDS[@]}"; do
    "$BUILD/verilator/tb_control" +seed="$seed" | tee "$BUILD/verilator_$seed.log" | grep "control:"
done

# Four-state run
if [ -z "${FOUR_STATE_SIM:-}" ]; then
    echo "FOUR_STATE_SIM is not set: four-state run not possible" >&2
    exit 1
fi

for seed in "${SEEDS[@]}"; do
    $FOUR_STATE_SIM tests/unit/control/files.f tb_control "$seed" > "$BUILD/four_state_$seed.log" 2>&1 \
        || { tail -n 20 "$BUILD/four_state_$seed.log"; exit 1; }
    grep "control:" "$BUILD/four_state_$seed.log"
done
