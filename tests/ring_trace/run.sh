#!/bin/sh
# ============================================================================
# run.sh : one bench run with the ring and grant trace bound in
# ============================================================================

# ROOT holds tb/ and tests/cases of the bench, RTL the design's files. The
# trace is bound into the design from outside, so neither is changed.
set -u
if [ $# -ne 4 ]; then
    echo "usage: run.sh ROOT RTL_DIR RUN OUTPUT_DIR"
    exit 2
fi
ROOT=$(cd "$1" && pwd) || exit 1
RTL=$(cd "$2" && pwd) || exit 1
RUN=$3
OUT=$4
HERE=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$OUT" || exit 1
OUT=$(cd "$OUT" && pwd)

{
    echo "$ROOT/tb/cells/asap7_cells.sv"
    ls "$ROOT"/tb/macros/*.v
    ls "$RTL"/*.sv
    ls "$ROOT"/tb/*.sv | grep -v marietta_dmx_tb.sv
    echo "$ROOT/tb/marietta_dmx_tb.sv"
    echo "$HERE/ring_trace.sv"
} > "$OUT/files.f"

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
    --top-module marietta_dmx_tb -o bench --Mdir "$OUT/obj" -f "$OUT/files.f" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" > "$OUT/build.log" 2>&1 \
    || { echo "FAIL build: see $OUT/build.log"; exit 1; }

cd "$ROOT" || exit 1
"$OUT/obj/bench" +verilator+seed+1 "+test=$RUN" +period_ns=0.941176 > "$OUT/run.log" 2>&1
grep -e '^RING' -e 'BENCH' "$OUT/run.log"
grep -q '^RING' "$OUT/run.log" || echo "no underrun traced"
exit 0
