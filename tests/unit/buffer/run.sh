#!/bin/bash
# ============================================================================
# run.sh : builds and runs the symbol buffer unit testbench
# ============================================================================

# SIMULATE may name another simulator's wrapper. It is called with the file
# list, the top module, the log path and the scenario plusarg.

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/buffer}
scenarios=${SCENARIOS:-"continuous512 mixed continuous64 stop disable reenable reenable_idle"}

mkdir -p "$build"

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

cat > "$build/files.f" <<LIST
$root/tb/cells/asap7_cells.sv
$root/tb/macros/fakeram_256x64.v
$root/rtl/dmx_ram_256x64.sv
$root/rtl/dmx_symbol_buffer.sv
$root/rtl/dmx_playback_control.sv
$root/rtl/dmx_buffer_bank.sv
$here/tb_buffer.sv
LIST

# ----------------------------------------------------------------------------
# Default simulator
# ----------------------------------------------------------------------------

verilator_simulate() {
    local files=$1 top=$2 log=$3 scenario=$4
    if [ ! -x "$build/verilator/V$top" ]; then
        verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
            --top-module "$top" -Mdir "$build/verilator" -f "$files" \
            > "$build/verilator_build.log" 2>&1 || return 1
    fi
    "$build/verilator/V$top" "+scenario=$scenario" "+log=$log"
}

simulate=${SIMULATE:-verilator_simulate}

# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------

failed=0
if ! PYTHONPATH="$root/model" python3 -m dmx_model.buffer; then
    echo "model self-check: FAIL"
    failed=1
fi

for scenario in $scenarios; do
    log="$build/$scenario.log"
    rm -f "$log"
    if ! $simulate "$build/files.f" tb_buffer "$log" "$scenario" > "$build/$scenario.out" 2>&1; then
        echo "$scenario: FAIL, the simulation did not complete (see $build/$scenario.out)"
        failed=1
        continue
    fi
    if grep -q "%Error\|Error:" "$build/$scenario.out"; then
        echo "$scenario: FAIL, the simulator reported an error"
        failed=1
    fi
    python3 "$here/check_buffer.py" "$log" || failed=1
done

exit $failed
