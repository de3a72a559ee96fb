#!/bin/sh
# ============================================================================
# bench_files.sh : file list of the top-level testbench
# ============================================================================
# usage: tests/bench_files.sh RTL_DIR

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$1

# The testbench comes first, so that its time unit also holds for the bench
# components and the RTL, which set none. Listed after them, as up to
# release 1.6, it left the components on the simulator's default unit of
# 1 ns with 1 ns precision, which rounds their drive offsets of 0.1 and
# 0.4 ns to 0. BENCH_ORDER=testbench-last keeps that order for the fault
# run of the drive offset check.
order=${BENCH_ORDER:-testbench-first}
case $order in
    testbench-first|testbench-last) ;;
    *) echo "bench_files.sh: unknown BENCH_ORDER '$order'" >&2; exit 1 ;;
esac
ls "$rtl"/*.sv > /dev/null 2>&1 || { echo "bench_files.sh: no RTL in $rtl" >&2; exit 1; }

[ "$order" = testbench-first ] && echo "$root/tb/marietta_dmx_tb.sv"
echo "$root/tb/cells/asap7_cells.sv"
ls "$root"/tb/macros/*.v
ls "$rtl"/*.sv
ls "$root"/tb/*.sv | grep -v marietta_dmx_tb.sv
[ "$order" = testbench-last ] && echo "$root/tb/marietta_dmx_tb.sv"
exit 0
