#!/bin/sh
# ============================================================================
# simulate_netlist.sh : four-state gate-level simulation in Poppy
# ============================================================================
# usage: tools/simulate_netlist.sh FILELIST TOP SEED [+plusarg ...]

# The cell models' timing paths and checks are off, so a netlist runs from
# X in zero delay. Poppy exits 1 on $error or a failed assertion.
set -eu
filelist=$1
top=$2
seed=$3
shift 3
threads=${SIM_THREADS:-4}
exec poppy sim -nospecify -f "$filelist" --top "$top" --seed "$seed" \
    --threads "$threads" --build-threads "$threads" "$@"
