#!/bin/sh
# ============================================================================
# simulate_tops.sh : four-state simulation of several tops in Poppy
# ============================================================================
# usage: tools/simulate_tops.sh FILELIST TOP[,TOP..] SEED [+plusarg ...]

# A probe that reads the testbench through hierarchical names is compiled as
# a second root beside it. The threads are pinned as in the other scripts.
set -eu
filelist=$1
tops=$2
seed=$3
shift 3
threads=${SIM_THREADS:-4}
roots=""
for top in $(echo "$tops" | tr ',' ' '); do
    roots="$roots --top $top"
done
exec poppy sim -f "$filelist" $roots --seed "$seed" \
    --threads "$threads" --build-threads "$threads" "$@"
