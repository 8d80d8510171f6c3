#!/usr/bin/env bash
# ==========================================================================
# route_changed.sh  Routing of an ECO's changed nets, with retries
# ==========================================================================
# route_changed.sh INPUT.odb REFERENCE.odb OUTPUT.odb LOG_DIR, with
# ROUTE_ORFS holding the flow's make command for the variant.
#
# Runs flow/route_changed.tcl. A try that stops with DRT-1231 (a pin
# without access point, on a net that the router ripped up) is run again
# with that pin's net routed as well, up to five tries. A try that stops
# otherwise, or a fifth stop, fails the stage.
set -u -o pipefail

input=$1
reference=$2
output=$3
logs=$4
results=$(dirname "$output")
stem=$(basename "$output" .odb)_route
pins=$results/${stem}_pins.txt

# OpenROAD reads its script as it runs, so the stage runs a copy of it
script=$results/route_changed.tcl
cp flow/route_changed.tcl "$script"
rm -f "$pins" "$output"
touch "$pins"
for try in 1 2 3 4 5; do
    log=$logs/6_0_${stem}_$try.log
    eval "$ROUTE_ORFS ROUTE_INPUT=$input ROUTE_REFERENCE=$reference ROUTE_OUTPUT=$output \
        ROUTE_PINS=$pins ROUTE_NETS=$results/${stem}_nets.txt ROUTE_STEM=$stem \
        RUN_SCRIPT=$script RUN_LOG_NAME_STEM=6_0_${stem}_$try run" > /dev/null
    grep -h "FLW-4002\|FLW-4004" "$log"
    if [ -s "$output" ]; then
        grep -h "DRT-0199" "$log" | tail -1
        exit 0
    fi
    stopped=$(grep -o 'DRT-1231\] Pin .* does not have access point' "$log" \
        | sed -e 's/.*\] Pin //' -e 's/ does not have access point//')
    if [ -z "$stopped" ]; then
        echo "route_changed: try $try stopped without DRT-1231, see $log"
        exit 1
    fi
    if grep -qxF "$stopped" "$pins"; then
        echo "route_changed: try $try stopped again at $stopped, see $log"
        exit 1
    fi
    echo "route_changed: try $try stopped at $stopped"
    echo "$stopped" >> "$pins"
done
echo "route_changed: five tries stopped with DRT-1231"
exit 1
