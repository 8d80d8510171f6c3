#!/usr/bin/env bash
# ============================================================
# signoff.sh  Sign-off run and the project's own checks
# ============================================================
set -u -o pipefail
cd "$(dirname "$0")/.."

revision=${1:-base}
release=${2:-}
threads=${NUM_CORES:-8}
work=${WORK:-build/flow}

case $release in
    ""|--release) ;;
    *)
        echo "signoff.sh: unknown option '$release' (--release or nothing)"
        exit 2
        ;;
esac

case $revision in
    base)
        results=$work/results/asap7/depth_completion/closure
        config=signoff/depth_completion.toml
        name=depth_completion
        ;;
    eco)
        results=$work/results/asap7/depth_completion/eco
        config=signoff/depth_completion_eco.toml
        name=depth_completion-eco
        ;;
    1ghz)
        results=$work/results/asap7/depth_completion/1ghz_slew
        config=signoff/depth_completion_1ghz.toml
        name=depth_completion_1ghz
        ;;
    lp)
        results=$work/results/asap7/depth_completion/lp_closure
        config=signoff/depth_completion_lp.toml
        name=depth_completion_lp
        ;;
    *)
        echo "signoff.sh: unknown revision '$revision' (base, eco, 1ghz or lp)"
        exit 2
        ;;
esac

logs=build/signoff/own_$revision
rm -rf $logs
mkdir -p $logs
step_logs=$logs
source scripts/step.sh

# Own checks on the final layout, alongside the sign-off run
own_checks() {
    if [ $revision = 1ghz ]; then
        grade_checks
        echo "$passed $failed" > $logs/own.count
        return
    fi
    if [ $revision = lp ]; then
        derivative_checks
        echo "$passed $failed" > $logs/own.count
        return
    fi
    if [ $revision = base ]; then
        step scan_shift python3 scripts/scan_shift/scan_shift.py $results/6_final.odb build/scan_shift/$revision
    else
        step scan_shift python3 scripts/scan_shift/scan_shift.py $results/6_final.odb build/scan_shift/$revision \
            --added $work/results/asap7/depth_completion/eco_route/clip_scan.txt
    fi
    step clock_report python3 scripts/clock_report/run_clock_report.py $results/6_final.odb $logs/clock_report
    step layout env ODB_FILE=$results/6_final.odb \
        openroad -no_init -no_splash -threads 2 -exit scripts/check_floorplan.tcl
    if [ $revision = base ]; then
        step reset_xsim python3 scripts/reset_xsim/run_reset_xsim.py --jobs 2
        step recursion_reserve python3 scripts/recursion_reserve/recursion_reserve.py $results/6_final.odb \
            $logs/recursion_reserve
    else
        step reset_xsim python3 scripts/reset_xsim/run_reset_xsim.py --jobs 2 --rtl-dir build/eco/rtl \
            --out $logs/reset_xsim_run
        step eco_compare env ECO_COMPARE_BASE=$work/results/asap7/depth_completion/closure/6_final.odb \
            ECO_COMPARE_ECO=$results/6_final.odb \
            openroad -no_init -no_splash -threads 2 -exit scripts/eco_compare/eco_compare.tcl
    fi
    echo "$passed $failed" > $logs/own.count
}

# The 1.0 GHz grade: the released RTL on its own layout and constraints.
# UTILIZATION_LIMIT_1GHZ, when given, is the layout check's upper bound.
grade_checks() {
    step scan_shift python3 scripts/scan_shift/scan_shift.py $results/6_final.odb build/scan_shift/$revision
    step clock_report python3 scripts/clock_report/run_clock_report.py $results/6_final.odb $logs/clock_report \
        --sdc-prefix constraints/1ghz/depth_completion_1ghz
    step layout env ${UTILIZATION_LIMIT_1GHZ:+UTILIZATION_LIMIT=$UTILIZATION_LIMIT_1GHZ} ODB_FILE=$results/6_final.odb \
        openroad -no_init -no_splash -threads 2 -exit scripts/check_floorplan.tcl
    step reset_xsim python3 scripts/reset_xsim/run_reset_xsim.py --jobs 2 --out $logs/reset_xsim_run
    step abstract_compare python3 scripts/abstract_compare/abstract_compare.py \
        flow/1ghz/released_abstract.txt $results/6_final.odb --work $logs/abstract_compare
}
# The low-power derivative: the patched RTL on its own layout, with the
# released targets. UTILIZATION_LIMIT_LP, when given, is the layout
# check's upper bound.
derivative_checks() {
    step scan_shift python3 scripts/scan_shift/scan_shift.py $results/6_final.odb build/scan_shift/$revision
    step clock_report python3 scripts/clock_report/run_clock_report.py $results/6_final.odb $logs/clock_report
    step layout env ${UTILIZATION_LIMIT_LP:+UTILIZATION_LIMIT=$UTILIZATION_LIMIT_LP} ODB_FILE=$results/6_final.odb \
        openroad -no_init -no_splash -threads 2 -exit scripts/check_floorplan.tcl
    step reset_xsim python3 scripts/reset_xsim/run_reset_xsim.py --jobs 2 --rtl-dir build/lp/rtl \
        --out $logs/reset_xsim_run
    step recursion_reserve python3 scripts/recursion_reserve/recursion_reserve.py $results/6_final.odb \
        $logs/recursion_reserve
    step abstract_compare python3 scripts/abstract_compare/abstract_compare.py \
        flow/1ghz/released_abstract.txt $results/6_final.odb --work $logs/abstract_compare
    step equivalence make --no-print-directory prove-lp
}
own_checks > $logs/own.out 2>&1 &
own=$!

# A release run compares its figures with the record that the last plain
# run wrote, so only a plain run records.
record=--record
test -n "$release" && record=
step signoff signoff run $config -j $threads $record $release \
    -D work=$work --out build/signoff/$name

wait $own
cat $logs/own.out
read own_passed own_failed < $logs/own.count || { own_passed=0; own_failed=1; }
passed=$((passed + own_passed))
failed=$((failed + own_failed))

tail -1 $logs/signoff.log
echo "$passed passed, $failed failed"
test $failed -eq 0
