#!/usr/bin/env bash
# ============================================================================
# fault.sh : front end cases on a clean and a patched RTL copy
# ============================================================================
#
# Usage: fault.sh PATCH CASE [seed ...]
#
# The case must pass on a clean copy of rtl/ and fail on a copy with PATCH
# applied, each seed with the testbench's own verdict.

set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
repo="$(cd "$here/../../.." && pwd)"
if [ $# -lt 2 ]; then
    echo "usage: fault.sh PATCH CASE [seed ...]"
    exit 2
fi
patch_file="$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"
case_name="$2"
shift 2
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
    seeds=(1 2)
fi
work="${FRONTEND_BUILD:-$repo/build/unit_frontend}/fault_$(basename "$patch_file" .patch)_$case_name"

rm -rf "$work"
mkdir -p "$work/clean" "$work/patched"
cp -r "$repo/rtl" "$work/clean/rtl"
cp -r "$repo/rtl" "$work/patched/rtl"
if ! (cd "$work/patched" && patch -p1 --quiet < "$patch_file"); then
    echo "fault $(basename "$patch_file") $case_name: FAIL, the patch does not apply"
    exit 1
fi

# Clean copy
status=0
FRONTEND_RTL="$work/clean/rtl" FRONTEND_BUILD="$work/clean/build" FRONTEND_CASES="$case_name" \
    "$here/run.sh" verilator "${seeds[@]}" > "$work/clean/run.txt" 2>&1 || status=$?
sed '/^frontend: /d' "$work/clean/run.txt"
if [ $status -ne 0 ]; then
    echo "fault $(basename "$patch_file") $case_name: FAIL, the case fails on a clean copy of the RTL"
    exit 1
fi

# Patched copy
status=0
FRONTEND_RTL="$work/patched/rtl" FRONTEND_BUILD="$work/patched/build" FRONTEND_CASES="$case_name" \
    "$here/run.sh" verilator "${seeds[@]}" > "$work/patched/run.txt" 2>&1 || status=$?
sed '/^frontend: /d' "$work/patched/run.txt"
if [ $status -eq 0 ]; then
    echo "fault $(basename "$patch_file") $case_name: FAIL, the case passes on the patched RTL"
    exit 1
fi

# A build error or a crash is no detection.
for seed in "${seeds[@]}"; do
    log="$work/patched/build/verilator_${case_name}_$seed.log"
    if [ ! -f "$log" ] || ! grep -q 'FAIL with [0-9]* errors' "$log"; then
        echo "fault $(basename "$patch_file") $case_name: FAIL, seed $seed did not end on the testbench's checks"
        exit 1
    fi
done

echo "fault $(basename "$patch_file") $case_name: PASS, seeds ${seeds[*]} pass on a clean copy and fail with the patch"
