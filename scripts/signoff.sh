#!/usr/bin/env bash
# ============================================================
# signoff.sh  Sign-off run and the project's own checks
# ============================================================
set -u -o pipefail
cd "$(dirname "$0")/.."

threads=${NUM_CORES:-8}
work=${WORK:-build/flow}
results=$work/results/asap7/depth_completion/base
logs=build/signoff/own
mkdir -p $logs
step_logs=$logs
source scripts/step.sh

step signoff signoff run signoff/depth_completion.toml -j $threads --record \
    -D work=$work --out build/signoff/depth_completion

# Own checks on the final layout
step scan_shift python3 scripts/scan_shift/scan_shift.py $results/6_final.odb build/scan_shift/final
step reset_xsim python3 scripts/reset_xsim/run_reset_xsim.py --jobs 4
step clock_report python3 scripts/clock_report/run_clock_report.py $results/6_final.odb $logs/clock_report
step layout env ODB_FILE=$results/6_final.odb \
    openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl

tail -1 $logs/signoff.log
echo "$passed passed, $failed failed"
test $failed -eq 0
