#!/bin/sh
# ============================================================================
# simulate.sh : four-state simulation with the team's simulator
# ============================================================================
# usage: tools/simulate.sh FILELIST TOP SEED [+plusarg ...]

# The threads are pinned as in the other scripts. Left to itself poppy
# takes one thread for each core of the machine.
set -eu
filelist=$1
top=$2
seed=$3
shift 3
threads=${SIM_THREADS:-4}
exec poppy sim -f "$filelist" --top "$top" --seed "$seed" \
    --threads "$threads" --build-threads "$threads" "$@"
