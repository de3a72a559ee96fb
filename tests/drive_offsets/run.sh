#!/bin/bash
# ============================================================================
# run.sh : bench input offsets in the simulator
# ============================================================================
#
# Usage: tests/drive_offsets/run.sh WORK_DIR [RUN ...]

set -uo pipefail

work=$(mkdir -p "${1:?work folder}" && realpath "$1")
shift
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${OFFSETS_RTL:-$root/rtl}
simulate=${SIMULATE_TOPS:-tools/simulate_tops.sh}
[[ $simulate = /* ]] || simulate=$root/$simulate
period_ns=0.941176
limit_s=300
runs="workload qpsk64 sizes saturation underrun band_enable strobe table core_reset hreset reset_length mixed ring_full random_order silent_band reset_payload reset_cases"
[ $# -gt 0 ] && runs="$*"

# File list

# The list is the one that the bench script and the macro probes compile.
sh "$root/tests/bench_files.sh" "$rtl" > "$work/files.f" || { echo "FAIL drive offsets: no file list"; exit 1; }
echo "$here/drive_offsets.sv" >> "$work/files.f"
echo "file order ${BENCH_ORDER:-testbench-first}, RTL $rtl"

# Runs

# The testbench reads its cases from the project root.
cd "$root"
summary=$work/summary.tsv
printf 'run\texit\tbench\toffsets\tstream_steps\tstream_at_offset\tahb_changes\tahb_at_offset\tpayload_changes\tpayload_at_offset\tpayload_at_edge\tseconds\n' > "$summary"
failed=0

# Changes, changes at the stated offset and changes at the edge of a group
figures() {
    sed -n "s/^drive offsets: $2, \([0-9]*\) changes, \([0-9]*\) at the stated .*, \([0-9]*\) at the edge$/\1 \2 \3/p" "$1"
}

for run in $runs; do
    label=${run%%,*}
    log=$work/$label.log
    begin=$(date +%s.%N)
    timeout $limit_s "$simulate" "$work/files.f" marietta_dmx_tb,drive_offsets 1 \
        "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
    code=$?
    seconds=$(awk "BEGIN { printf \"%.1f\", $(date +%s.%N) - $begin }")

    bench=none
    grep -q '^BENCH PASS' "$log" && bench=PASS
    grep -q '^BENCH FAIL' "$log" && bench=FAIL
    offsets=none
    grep -q '^DRIVE OFFSETS PASS' "$log" && offsets=PASS
    grep -q 'DRIVE OFFSETS FAIL' "$log" && offsets=FAIL
    read -r stream stream_at stream_edge <<< "$(figures "$log" 'payload source stream steps')"
    read -r host host_at host_edge <<< "$(figures "$log" 'AHB inputs')"
    read -r payload payload_at payload_edge <<< "$(figures "$log" 'payload inputs')"
    printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$run" $code $bench $offsets \
        "${stream:--}" "${stream_at:--}" "${host:--}" "${host_at:--}" \
        "${payload:--}" "${payload_at:--}" "${payload_edge:--}" $seconds >> "$summary"

    if [ $code -eq 0 ] && [ $bench = PASS ] && [ $offsets = PASS ]; then
        printf 'PASS %-13s stream steps %s of %s and AHB changes %s of %s at the stated offsets (%s s)\n' \
            "$label" "$stream_at" "$stream" "$host_at" "$host" "$seconds"
    else
        printf 'FAIL %-13s exit %s, bench %s, offsets %s, see %s\n' "$label" $code $bench $offsets "$log"
        grep -o 'DRIVE OFFSETS FAIL.*' "$log" | sed 's/^/  /'
        grep -m1 '^BENCH FAIL' "$log" | sed 's/^/  /'
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "FAIL drive offsets: see $summary"
    exit 1
fi
echo "PASS drive offsets: $(echo $runs | wc -w) runs, see $summary"
