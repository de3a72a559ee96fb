#!/bin/bash
# ============================================================================
# run.sh : builds and runs the IFFT unit testbench
# ============================================================================

# SIMULATE may name another simulator's wrapper. It is called with the file
# list, the top module and the folder that holds the vectors, and runs there.

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/ifft}
seed=${SEED:-1}

mkdir -p "$build"

# ----------------------------------------------------------------------------
# Model against floating point, and the twiddle ROM against the model
# ----------------------------------------------------------------------------

if ! (cd "$root/model" && python3 -m dmx_model.ifft) > "$build/model_check.log" 2>&1; then
    cat "$build/model_check.log"
    echo "ifft: FAIL, the model self-check failed"
    exit 1
fi
cat "$build/model_check.log"

(cd "$root/model" && python3 -m dmx_model.ifft --rom) > "$build/dmx_ifft_twiddle_rom.sv"
if ! cmp -s "$build/dmx_ifft_twiddle_rom.sv" "$root/rtl/dmx_ifft_twiddle_rom.sv"; then
    echo "ifft: FAIL, the twiddle ROM differs from the one the model generates"
    exit 1
fi

# ----------------------------------------------------------------------------
# Vectors from the model
# ----------------------------------------------------------------------------

if ! python3 "$here/gen_vectors.py" --out "$build" --seed "$seed"; then
    echo "ifft: FAIL, the vectors could not be generated"
    exit 1
fi

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

{
    echo "+incdir+$build"
    echo "$root/tb/cells/asap7_cells.sv"
    echo "$root/tb/macros/fakeregfile_128x64.v"
    echo "$root/tb/macros/fakeregfile_64x64.v"
    echo "$root/rtl/dmx_clock_gate.sv"
    echo "$root/rtl/dmx_regfile_128x64.sv"
    echo "$root/rtl/dmx_regfile_64x64.sv"
    for file in "$root"/rtl/dmx_ifft_*.sv; do
        echo "$file"
    done
    echo "$root/rtl/dmx_ifft.sv"
    echo "$here/tb_dmx_ifft.sv"
} > "$build/files.f"

# ----------------------------------------------------------------------------
# Default simulator
# ----------------------------------------------------------------------------

verilator_simulate() {
    local files=$1 top=$2 work=$3
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$top" -Mdir "$work/verilator" -f "$files" \
        > "$work/verilator_build.log" 2>&1 || return 1
    (cd "$work" && "$work/verilator/V$top")
}

simulate=${SIMULATE:-verilator_simulate}

# ----------------------------------------------------------------------------
# Run and verdict
# ----------------------------------------------------------------------------

log="$build/simulation.log"
if ! $simulate "$build/files.f" tb_dmx_ifft "$build" > "$log" 2>&1; then
    tail -20 "$log"
    echo "ifft: FAIL, the simulation did not complete (see $log)"
    exit 1
fi
cat "$log"
if ! grep -q "^1 passed, 0 failed" "$log" || grep -q "%Error\|Error:" "$log"; then
    echo "ifft: FAIL"
    exit 1
fi
echo "ifft: pass"
