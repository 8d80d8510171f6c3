#!/usr/bin/env bash
# ============================================================
# signoff.sh  Sign-off run and the project's own checks
# ============================================================
set -u -o pipefail
cd "$(dirname "$0")/.."

threads=${NUM_CORES:-8}
work=${WORK:-build/flow}
results=$work/results/asap7/depth_completion/closure
logs=build/signoff/own
rm -rf $logs
mkdir -p $logs
step_logs=$logs
source scripts/step.sh

# Own checks on the final layout, alongside the sign-off run
own_checks() {
    step scan_shift python3 scripts/scan_shift/scan_shift.py $results/6_final.odb build/scan_shift/final
    step reset_xsim python3 scripts/reset_xsim/run_reset_xsim.py --jobs 2
    step clock_report python3 scripts/clock_report/run_clock_report.py $results/6_final.odb $logs/clock_report
    step recursion_reserve python3 scripts/recursion_reserve/recursion_reserve.py $results/6_final.odb \
        $logs/recursion_reserve
    step layout env ODB_FILE=$results/6_final.odb \
        openroad -no_init -no_splash -threads 2 -exit scripts/check_floorplan.tcl
    echo "$passed $failed" > $logs/own.count
}
own_checks > $logs/own.out 2>&1 &
own=$!

step signoff signoff run signoff/depth_completion.toml -j $threads --record \
    -D work=$work --out build/signoff/depth_completion

wait $own
cat $logs/own.out
read own_passed own_failed < $logs/own.count || { own_passed=0; own_failed=1; }
passed=$((passed + own_passed))
failed=$((failed + own_failed))

tail -1 $logs/signoff.log
echo "$passed passed, $failed failed"
test $failed -eq 0
