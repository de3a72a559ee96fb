#!/usr/bin/env bash
# ============================================================================
# run.sh : back end unit tests
# ============================================================================

# Usage: run.sh [verilator|fourstate] [build folder]
# fourstate runs the same cases in the four-state simulator, whose command
# prefix is taken from FOUR_STATE_SIM; the step fails when it is not set.

set -u

MODE=${1:-verilator}
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${2:-${TMPDIR:-/tmp}/dmx_unit_backend}
HERE=$ROOT/tests/unit/backend
FAILED=0

mkdir -p "$BUILD"
cd "$ROOT" || exit 1

fail() {
    echo "FAIL $1"
    FAILED=1
}

# ----------------------------------------------------------------------------
# Model and coefficients
# ----------------------------------------------------------------------------

python3 model/gen_bank_coefficients.py --check rtl/dmx_bank_coefficients.sv || fail "coefficient package"
python3 "$HERE/test_model.py" || fail "model checks"

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------

RUNS="open:4 loop_down:4 loop_up:4 stop:4 saturate:4 loop_down:3 loop_up:6"

if [ "$MODE" = fourstate ] && [ -z "${FOUR_STATE_SIM:-}" ]; then
    fail "four-state simulation: FOUR_STATE_SIM is not set"
    RUNS=""
fi

for run in $RUNS; do
    case_name=${run%%:*}
    taps=${run##*:}
    vectors=$BUILD/vectors_${case_name}_${taps}
    log=$BUILD/${MODE}_${case_name}_${taps}.log
    python3 "$HERE/gen_vectors.py" --case "$case_name" --taps "$taps" --out "$vectors" \
        || { fail "vectors $case_name"; continue; }

    if [ "$MODE" = verilator ]; then
        objdir=$BUILD/verilator_$taps
        if [ ! -x "$objdir/tb" ]; then
            verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
                --top-module tb_back_end -GFILTER_TAPS="$taps" -f "$HERE/files.f" \
                --Mdir "$objdir" -o tb > "$objdir.build.log" 2>&1 \
                || { fail "build $taps taps (see $objdir.build.log)"; continue; }
        fi
        "$objdir/tb" +vectors="$vectors" > "$log" 2>&1
    else
        $FOUR_STATE_SIM -f "$HERE/files.f" --top tb_back_end -GFILTER_TAPS="$taps" \
            +vectors="$vectors" > "$log" 2>&1
    fi
    status=$?

    grep -E "^RESULT" "$log"
    if [ $status -ne 0 ] || ! grep -q "^PASS" "$log"; then
        fail "$MODE $case_name at $taps taps (see $log)"
    else
        echo "PASS $MODE $case_name at $taps taps"
    fi
done

exit $FAILED
