#!/bin/sh
# ============================================================================
# simulate.sh : four-state simulation with the team's simulator
# ============================================================================
# usage: tools/simulate.sh FILELIST TOP SEED [+plusarg ...]
set -eu
filelist=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$filelist" --top "$top" --seed "$seed" "$@"
