# ==========================================================================
# slew_mend.tcl  Threshold swaps after the grade's last route
# ==========================================================================

# Reads MEND_INPUT, the database that flow/1ghz/slew_route.tcl wrote, with
# MEND_SPEF, its extraction, and writes MEND_OUTPUT. A signal net with a
# pin over the 320 ps slew limit at SS or FF has its driver swapped to its
# next faster threshold twin (RVT, LVT, SLVT), which keeps the footprint
# and the pins, so nothing is placed or routed; a swap stays only where
# the net then meets MEND_SLEW_FRACTION of the limit and hold through the
# driver at FF keeps MEND_HOLD_MARGIN ps. A net that no swap mends stops
# the step.
#
# On S4 the route lost the wire of a net of three loads that was over 85%
# of the limit before it and could not be split, since the route counted
# every net over 85% as changed. Its driver, an SDFHx1, then read 334 ps
# at its own pin, so the driver sets the slew. A route of the mended nets
# alone, with every other wire kept, stopped as the route's own first runs
# did (DRT-1231 on an SE pin of a scan flop away from the nets), so the
# step routes nothing.

set ::env(ODB_FILE) $::env(MEND_INPUT)
set ::env(CORNER_LIST) {slow fast}
source flow/setup.tcl
source flow/hold_clocks.tcl
source flow/slew_split.tcl
set block [ord::get_db_block]
set db [ord::get_db]

foreach corner {slow fast} { read_spef -corner $corner $::env(MEND_SPEF) }
set ::clock_tree_built 1
source constraints/1ghz/depth_completion_1ghz.flow.sdc
set_propagated_clock [all_clocks]

set fraction $::env(MEND_SLEW_FRACTION)
if {!([string is double -strict $fraction] && $fraction > 0.5 && $fraction <= 1.0)} {
    utl::error FLW 4140 "MEND_SLEW_FRACTION '$fraction' is not a fraction between 0.5 and 1"
}
set margin $::env(MEND_HOLD_MARGIN)
if {![string is double -strict $margin]} { utl::error FLW 4141 "MEND_HOLD_MARGIN '$margin' is not a number" }
set slew_limit 320.0

proc faster_twin {master} {
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R)$} $master -> family vt]} { return "NULL" }
    if {$vt eq "R"} { return [$::db findMaster ${family}_ASAP7_75t_L] }
    if {$vt eq "L"} { return [$::db findMaster ${family}_ASAP7_75t_SL] }
    return "NULL"
}

# Worst slew in ps over the net's pins, at either corner
proc net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        foreach key {slew_max_rise slew_max_fall} {
            set worst [expr {max($worst, [get_property $pin $key])}]
        }
    }
    return $worst
}

# Worst hold slack in ps at FF through the cell's output pin
proc hold_through {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set pin [get_pins [$iterm getName /]] }
    }
    set ends [find_timing_paths -path_delay min -corner fast -through $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return 1e9 }
    return [get_property [lindex $ends 0] slack]
}

set_max_transition $slew_limit [current_design]
set nets {}
foreach name [slew_violator_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 4142 "net $name of a slew miss is not in the database" }
    if {[llength [$net getBTerms]] || [clock_net $net]} {
        utl::error FLW 4143 "net $name over the slew limit is on a port or a clock net"
    }
    lappend nets $net
}
utl::info FLW 4144 "[llength $nets] signal nets over the slew limit"

set target [expr {$fraction * $slew_limit}]
foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { utl::error FLW 4145 "net [$net getName] has no driving cell" }
    set before [net_slew $net]
    set first [[$driver getMaster] getName]
    while {[net_slew $net] > $target} {
        set old [$driver getMaster]
        set twin [faster_twin [$old getName]]
        if {$twin eq "NULL"} break
        $driver swapMaster $twin
        set hold [hold_through $driver]
        if {$hold < $margin} {
            $driver swapMaster $old
            utl::info FLW 4146 [format "%s to %s undone: hold at FF %.1f ps" [$driver getName] [$twin getName] $hold]
            break
        }
    }
    set after [net_slew $net]
    utl::info FLW 4147 [format "net %s: driver %s from %s to %s, slew %.1f to %.1f ps, hold through it at FF %.1f ps" \
        [$net getName] [$driver getName] $first [[$driver getMaster] getName] $before $after [hold_through $driver]]
    if {$after > $target} {
        utl::error FLW 4148 [format "net %s stays at %.1f ps, over %.0f%% of the slew limit" [$net getName] $after [expr {100 * $fraction}]]
    }
}

# The route's markers are not mended here, since a route of their nets
# stops as above; they are listed.
set file [open $::env(MEND_DRC)]
foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne ""} { utl::warn FLW 4149 "route marker: [string trim $line]" }
}
close $file

write_db $::env(MEND_OUTPUT)
