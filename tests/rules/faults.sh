#!/bin/bash
# ============================================================================
# faults.sh : rules runs on a clean RTL copy and on each fault patch
# ============================================================================
# usage: tests/rules/faults.sh [--period NS] WORK_DIR

set -uo pipefail

periods="0.941176 0.8"
if [ "${1:-}" = "--period" ]; then
    periods=${2:-}
    shift 2
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$(mkdir -p "${1:?work folder}" && realpath "$1")
jobs=${RULES_JOBS:-4}

# PATCH:RUN, the run that must fail with the patch applied
FAULTS=${RULES_FAULTS:-"mapper_rate_reverted:service packer_close_on_hold:service
        packer_close_on_fall:service clip_limit_late:clip_change ready_cleared_late:reset_entry"}
CLEAN_RUNS=$(for fault in $FAULTS; do echo "${fault#*:}"; done | sort -u | tr '\n' ' ')

# ----------------------------------------------------------------------------
# Copies of the RTL, built side by side
# ----------------------------------------------------------------------------

# A patch that does not apply leaves a note instead of a build, and the copy
# is judged as a failure below.
prepare() {
    local label=$1 patch=$2
    rm -rf "$work/$label"
    mkdir -p "$work/$label"
    cp -r "$root/rtl" "$work/$label/rtl"
    if [ -n "$patch" ] && ! (cd "$work/$label" && patch -p1 --quiet < "$root/tests/faults/$patch.patch") \
            > "$work/$label/patch.log" 2>&1; then
        echo "the patch does not apply" > "$work/$label/unusable"
    fi
}

build_and_run() {
    local label=$1
    shift
    [ -f "$work/$label/unusable" ] && return 0
    RULES_RTL="$work/$label/rtl" RULES_BUILD="$work/$label/build" \
        "$root/tests/rules/run.sh" --period "$periods" "$@" > "$work/$label/run.txt" 2>&1
}

prepare clean ""
for fault in $FAULTS; do
    prepare "${fault%:*}" "${fault%:*}"
done

build_and_run clean $CLEAN_RUNS &
for fault in $FAULTS; do
    while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    build_and_run "${fault%:*}" "${fault#*:}" &
done
wait

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

# run.sh gives each run a line. Only the bench's own BENCH FAIL, with an
# exit code of the simulation itself, counts as a detection. A build error,
# a crash, a time-out (exit 124) or a run that stopped without a verdict
# does not.
failed=0
for period in $periods; do
    for run in $CLEAN_RUNS; do
        if grep -q "^PASS $run  *$period ns " "$work/clean/run.txt" 2> /dev/null; then
            echo "PASS clean $run at $period ns: BENCH PASS"
        else
            echo "FAIL clean $run at $period ns: the run does not pass on a clean copy of the RTL, see $work/clean/run.txt"
            failed=1
        fi
    done

    for fault in $FAULTS; do
        label=${fault%:*}
        run=${fault#*:}
        line=$(grep "^[A-Z]* $run  *$period ns " "$work/$label/run.txt" 2> /dev/null)
        code=$(echo "$line" | sed -n 's/.* exit \([0-9]*\)  .*/\1/p')
        what="$label $run at $period ns"
        if [ -f "$work/$label/unusable" ]; then
            echo "FAIL $what: the patch does not apply, see $work/$label/patch.log"
            failed=1
        elif grep -q '^FAIL build' "$work/$label/run.txt"; then
            echo "FAIL $what: the patched RTL does not build, see $work/$label/build/build.log"
            failed=1
        elif [[ $line == "PASS "* ]]; then
            echo "FAIL $what: the run passes with the patch applied"
            failed=1
        elif [[ $line == *"  BENCH FAIL $run: "* ]] && [ -n "$code" ] && [ "$code" -ge 1 ] && [ "$code" -le 123 ]; then
            echo "PASS $what: ${line#*  exit $code  }"
        else
            echo "FAIL $what: no verdict of the bench, see $work/$label/run.txt"
            failed=1
        fi
    done
done
exit $failed
