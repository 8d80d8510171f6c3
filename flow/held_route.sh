#!/usr/bin/env bash
# ==========================================================================
# held_route.sh  Routing markers at the held clock tree mended
# ==========================================================================
# held_route.sh INPUT.odb OUTPUT.odb LOG_DIR, with HELD_ORFS holding the
# flow's make command for the variant.
set -u -o pipefail

input=$1
output=$2
logs=$3
results=$(dirname "$output")
strips=6

session() {
    local script=$1 stem=$2
    shift 2
    eval "$HELD_ORFS $* RUN_SCRIPT=$script RUN_LOG_NAME_STEM=$stem run" > /dev/null
}

# Strips two at a time, each about 16 GB
check() {
    local database=$1 round=$2 strip
    rm -f $results/held_nets${round}_*.txt
    for strip in $(seq 0 $((strips - 1))); do
        session flow/held_check.tcl 6_0_check${round}_$strip HELD_INPUT=$database HELD_STRIPS=$strips \
            HELD_STRIP=$strip HELD_REPORT=$results/held_check${round}_$strip.rpt \
            HELD_NETS=$results/held_nets${round}_$strip.txt HELD_ZONES=$results/held_zones${round}_$strip.txt &
        if [ $((strip % 2)) -eq 1 ]; then wait; fi
    done
    wait
    for strip in $(seq 0 $((strips - 1))); do
        if [ ! -f $results/held_nets${round}_$strip.txt ]; then
            echo "held_route: check $round wrote no net list for strip $strip, see $logs/6_0_check${round}_$strip.log"
            return 1
        fi
        grep -h "FLW-3005" $logs/6_0_check${round}_$strip.log
    done
    sort -u $results/held_nets${round}_*.txt > $results/held_nets$round.txt
    sort -u $results/held_zones${round}_*.txt > $results/held_zones$round.txt
    echo "held_route: check $round: $(wc -l < $results/held_nets$round.txt) signal nets at markers"
}

# Check, mend the nets at the markers with their boxes blocked, and check
# again. Each mend of the whole die took about 20 minutes a try on F17's
# second ECO, and a try that stops with DRT-1231 starts again, so a single
# mend is run and the last check only reports what remains.
current=$input
zones=""
for round in 1 2; do
    check $current $round || exit 1
    nets=$results/held_nets$round.txt
    zones="$zones $results/held_zones$round.txt"
    if [ ! -s "$nets" ] || [ $round -eq 2 ]; then
        break
    fi

    # Retry with the nets of each pin that stopped the router (DRT-1231)
    pins=$results/held_pins$round.txt
    fixed=$results/held_fix$round.odb
    rm -f "$pins"
    for try in 1 2 3; do
        rm -f "$fixed"
        session flow/held_fix.tcl 6_0_fix${round}_$try HELD_INPUT=$current HELD_NETS=$nets \
            HELD_PINS=$pins HELD_OUTPUT=$fixed "'HELD_ZONES=$zones'"
        grep -h "FLW-3009\|FLW-3011\|DRT-0199" "$logs/6_0_fix${round}_$try.log" | tail -3
        if [ -s "$fixed" ]; then
            break
        fi
        stopped=$(grep -o 'DRT-1231\] Pin .* does not have access point' "$logs/6_0_fix${round}_$try.log" \
            | sed -e 's/.*\] Pin //' -e 's/ does not have access point//')
        if [ -z "$stopped" ]; then
            echo "held_route: mend $round stopped without DRT-1231, see $logs/6_0_fix${round}_$try.log"
            exit 1
        fi
        echo "held_route: mend $round try $try stopped at $stopped"
        echo "$stopped" >> "$pins"
    done
    if [ ! -s "$fixed" ]; then
        echo "held_route: mend $round failed three times"
        exit 1
    fi
    current=$fixed
done

cp "$current" "$output"
