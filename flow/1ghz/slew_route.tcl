# ==========================================================================
# slew_route.tcl  Last stage of the 1.0 GHz grade: long nets split and
#                 routed again
# ==========================================================================

# Reads ROUTE_INPUT, the second closure round's final database, with
# ROUTE_SPEF, its final extraction. Every signal net with a pin over
# SLEW_SPLIT_FRACTION of the 320 ps slew limit at SS or at FF has its loads
# split behind buffers (flow/slew_split.tcl), and the signal nets are
# routed again around the nets that keep their wires (below). Writes
# ROUTE_OUTPUT, filled.
#
# On S4, three scan-enable nets of about 85 leaf clock gates' SE pins
# each, behind BUFx16f repeaters, ended over the limit once the second
# closure round had routed them: 63 SE pins at SS and 78 at FF, 381.9 ps
# at worst. The driver's own output slew was 31 ps, so the wire sets the
# slew. The nets were new in that round, whose repair_design buffered the
# scan-enable distribution again and judged the new nets without their
# wires. FF reads up to 5% more than SS there,
# since the SE pins load more at FF, so both corners are judged. Between
# the two rounds' final extractions, the nets that the second round kept
# read -8% to +9% of slew at FF after its route (one net +22%). Nets over
# 85% of the limit are split, since the split nets' new wires are short,
# and nets between SLEW_KEEP_FRACTION and 85% keep their wires (below).

set ::env(ODB_FILE) $::env(ROUTE_INPUT)
set ::env(CORNER_LIST) {slow fast}
source flow/setup.tcl
source flow/hold_clocks.tcl
source flow/held_patches.tcl
source flow/held_nets.tcl
source flow/pin_clearance.tcl
source flow/slew_split.tcl
set block [ord::get_db_block]

# The budgets pick their reference register from the clock arrivals, so
# the parasitics go in ahead of the constraints.
foreach corner {slow fast} { read_spef -corner $corner $::env(ROUTE_SPEF) }
set ::clock_tree_built 1
source constraints/1ghz/depth_completion_1ghz.flow.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

set fraction $::env(SLEW_SPLIT_FRACTION)
if {!([string is double -strict $fraction] && $fraction > 0.5 && $fraction <= 1.0)} {
    utl::error FLW 4120 "SLEW_SPLIT_FRACTION '$fraction' is not a fraction between 0.5 and 1"
}
set slew_limit 320.0

# --------------------------------------------------------------------------
# Nets to split
# --------------------------------------------------------------------------

# report_check_types gives each pin its worst corner, so one list serves
# SS and FF. A net on a port or a clock net is not split: the first keeps
# the port's own budget, and the tree keeps its wires.
set_max_transition [expr {$fraction * $slew_limit}] [current_design]
set split {}
foreach name [slew_violator_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 4121 "net $name of a slew miss is not in the database" }
    if {[llength [$net getBTerms]]} {
        utl::warn FLW 4122 "net $name is on a port and is not split"
        continue
    }
    if {[clock_net $net]} {
        utl::warn FLW 4123 "clock net $name is over [expr {round(100 * $fraction)}]% of the slew limit and keeps its wire"
        continue
    }
    set loads [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
    utl::info FLW 4124 "net $name, $loads loads, is over [expr {round(100 * $fraction)}]% of the slew limit"
    lappend split $net
}
set_max_transition $slew_limit [current_design]

# --------------------------------------------------------------------------
# Nets that keep their wires
# --------------------------------------------------------------------------

# Every signal net is routed again, except the clock nets and the nets
# that timing or slew leaves little room: each net on the worst path of an
# endpoint under SLEW_KEEP_SETUP ps of setup at SS or SLEW_KEEP_HOLD ps of
# hold at FF, and each net with a pin over SLEW_KEEP_FRACTION of the slew
# limit that was not split. These keep their wires as routing obstructions
# through the route, as the clip revision's last stage holds its clock
# nets (flow/route_obstructed.tcl), and so keep their delays and slews.
#
# A route of the changed nets alone, with every other wire kept as a wire,
# stopped three times on a pin of a scan flop that the router found
# without an access point (DRT-1231: two SE pins and an SI pin, away from
# the new buffers), since the router rips up kept wires that it meets and
# then needs their pins. A route of every signal net with only the clock
# nets held put six pins over the slew limit (347.2 ps at worst) and took
# the flow's setup slack from +5.29 to -6.88 ps on a cost path
# (record S4).
proc keep_number {name} {
    set value $::env($name)
    if {![string is double -strict $value] || $value < 0} { utl::error FLW 4130 "$name '$value' is not a number of at least 0" }
    return $value
}
set keep [dict create]
foreach {kind corner name} {max slow SLEW_KEEP_SETUP min fast SLEW_KEEP_HOLD} {
    set limit [keep_number $name]
    set ends [find_timing_paths -path_delay $kind -corner $corner -slack_max $limit \
        -group_path_count 1000000 -endpoint_path_count 1]
    foreach path_end $ends {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                set net [get_nets -quiet [get_full_name $pin]]
            } else {
                set net [get_nets -quiet -of_objects $pin]
            }
            if {$net ne ""} { dict set keep [get_full_name $net] 1 }
        }
    }
    utl::info FLW 4131 "[llength $ends] endpoints under $limit ps of $kind slack at $corner"
}
set keep_fraction [keep_number SLEW_KEEP_FRACTION]
set_max_transition [expr {$keep_fraction * $slew_limit}] [current_design]
foreach name [slew_violator_nets] { dict set keep $name 1 }
set_max_transition $slew_limit [current_design]

# --------------------------------------------------------------------------
# Split and placement
# --------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set buffers 0
foreach net $split {
    set added [split_net_loads $net 12 BUFx4_ASAP7_75t_R]
    if {!$added} { utl::warn FLW 4125 "net [$net getName] has under four loads and is not split" }
    incr buffers $added
}
utl::info FLW 4126 "[llength $split] nets over [expr {round(100 * $fraction)}]% of the slew limit split with $buffers buffers"

# Only the new buffers move in the legalization.
set added {}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[llength $added]} { detailed_placement }
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# A new buffer whose M2 pins come too close to a held wire first moves to
# a free site nearby (flow/pin_clearance.tcl).
set changed [dict create]
foreach net $split { dict set changed [$net getName] 1 }
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set changed [[$iterm getNet] getName] 1 }
    }
}
set clock_names {}
set data_names {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {[clock_net $net]} {
        lappend clock_names $name
    } elseif {[dict exists $keep $name] && ![dict exists $changed $name]} {
        lappend data_names $name
    }
}
set names [concat $clock_names $data_names]
utl::info FLW 4132 "[llength $clock_names] clock nets and [llength $data_names] signal nets keep their wires"
set patches [wire_patches $names $::env(RESULTS_DIR)/slew_route_held.def]
set cells [lmap inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] || [$inst getPlacementStatus] ne "PLACED"} continue
    set inst
}]
set bins [clearance_boxes $names $patches]
set bad [clearance_check $cells $bins "ahead of the route"]
if {[llength $bad]} {
    # A cell on a held net cannot move, since that net keeps its wire
    set held_names [dict create]
    foreach name $names { dict set held_names $name 1 }
    foreach inst $bad {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $held_names [$net getName]]} {
                utl::error FLW 4127 "[$inst getName] is too close to a held wire and cannot move, since its pin [[$iterm getMTerm] getName] is on the held net [$net getName]"
            }
        }
    }
    clearance_clear $bad $bins "ahead of the route"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/slew_route_congestion.rpt
check_placement -verbose

# A trial stops ahead of the detailed routing
if {[info exists ::env(SLEW_ROUTE_TRIAL)] && $::env(SLEW_ROUTE_TRIAL)} {
    write_db $::env(RESULTS_DIR)/6_0_slew_route_trial.odb
    exit
}

set held_names [dict create]
foreach name $names { dict set held_names $name 1 }
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $held_names [$net getName]]} continue
    if {![llength [$net getGuides]]} { utl::error FLW 4128 "net [$net getName] has a wire and no guides" }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
set held [lmap name $names { obstruct_net [$block findNet $name] $patches }]
set obstruction_count 0
foreach entry $held { incr obstruction_count [llength [lindex $entry 1]] }
utl::info FLW 4129 "$rerouted nets to route again, [llength $held] nets held as $obstruction_count obstructions"

route_held $held release_obstructed $::env(REPORTS_DIR)/slew_route_drc.rpt $::env(ROUTE_OUTPUT)
