#!/usr/bin/env bash
# ============================================================
# ci.sh  Integration checks for every landing
# ============================================================
set -u -o pipefail
cd "$(dirname "$0")/.."

threads=${NUM_CORES:-8}
work=build/ci
results=$work/flow/results/asap7/depth_completion/base
mkdir -p $work
step_logs=$work
source scripts/step.sh

# Reference model and its cases
step model python3 model/check_model.py

regenerate() {
    rm -rf $work/cases
    python3 tests/cases/gen_cases.py --out $work/cases
    for case in $work/cases/*/; do
        diff -r "$case" "tests/cases/$(basename "$case")" || return 1
    done
}
step cases regenerate

# Four-state reset simulation of the RTL
step reset_xsim python3 scripts/reset_xsim/run_reset_xsim.py --jobs 4

# Sign-off checks of the sources
step function signoff run signoff/depth_completion.toml -j $threads \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

# Low-power derivative: the locked bench on the patched RTL, and the
# patch's equivalence with the frozen RTL
step lp_rtl make --no-print-directory lp-rtl
step lp_function signoff run signoff/depth_completion_lp.toml -j $threads \
    --only lock,design,bench --out build/signoff/ci-lp-function
step lp_proof make --no-print-directory prove-lp

# Flow through global placement, then its constraint and macro checks
step place make ci-place WORK=$work/flow NUM_CORES=$threads

step early signoff run signoff/depth_completion.toml -j $threads \
    --early $results/3_3_place_gp.odb --out build/signoff/ci-early

floorplan() {
    test -f $results/3_3_place_gp.odb || return 1
    UTILIZATION_STAGE=placed ODB_FILE=$results/3_3_place_gp.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
}
step floorplan floorplan

cat $work/function.log $work/lp_function.log $work/early.log 2>/dev/null | grep -E "^(PASS|FAIL|SIGNOFF)" || true
grep -E "^(PASS|FAIL)" $work/floorplan.log 2>/dev/null || true
echo "$passed passed, $failed failed"
test $failed -eq 0
