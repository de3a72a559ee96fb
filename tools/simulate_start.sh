#!/bin/sh
# ============================================================================
# simulate_start.sh : simulation from a two-state start in Poppy
# ============================================================================
# usage: tools/simulate_start.sh FILELIST TOP DUT START SEED [+plusarg ...]

# START is "random:N" for random register and memory words from seed N, or
# "1" for all ones. Only the instances of module DUT run in two states, so
# the testbench stays four-state.
set -eu
filelist=$1
top=$2
dut=$3
start=$4
seed=$5
shift 5
threads=${SIM_THREADS:-4}
exec poppy sim -f "$filelist" --top "$top" --seed "$seed" \
    --two-state="$start" --two-state-module "$dut" \
    --threads "$threads" --build-threads "$threads" "$@"
