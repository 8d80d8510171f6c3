# ==========================================================================
# route_obstructed.tcl  Signal nets routed again around obstructed clocks
# ==========================================================================

# Reads ROUTE_INPUT, routes every signal net again from its guides while
# every clock net is held as routing obstructions (flow/held_nets.tcl),
# and writes ROUTE_OUTPUT, filled. The second revision's last stage.
#
# The closure round routes the signal nets around clock nets held as
# special wires, and the router does not hold its wires to the corner and
# end-of-line rules against special wires: on F17's second ECO, sign-off
# found 339 markers between the two (record F17-ECO2). Against
# obstructions it does. With the 45 signal nets at the markers of one
# sixth of that layout routed again and every other net held as
# obstructions, 6 markers were left in that sixth, all between signal
# nets and 4 of them at one place that the router reported and could not
# mend around fixed shapes (record F17-ECO-ROUTE).

#
# Ahead of the route, two mends of the round's result:
#
# - Slew. The round repairs slew on the eco_route stage's extraction and
#   judges the nets that it adds without their wires. On F17-ECO3 four
#   scan-enable pins of lane 1's clock gates then missed the 320 ps limit
#   by up to 2.1 ps at SS and six by up to 5.3 ps at FF, all on one net
#   of 37 loads behind a buffer that the ECO had added. The stage extracts
#   the round's routing at SS and splits every signal net with a pin over
#   95% of the limit, as the closure rounds split nets, so that the route
#   below may lengthen a net by 5% and FF may read 1% more than SS. On
#   F17-ECO2's layout that found only the net above. A faster threshold
#   for its driver left it over at FF, since the wire sets that slew.
# - Pin clearance. Every cell whose M2 pins come too close to a clock wire
#   moves to a free site nearby (flow/pin_clearance.tcl). Only cells that
#   the ECO added, moved or resized can be too close, since the base's
#   clock wires were routed around its cells, and the ECO's own placement
#   keeps its new cells clear. A cell on a clock net stops the stage
#   instead, since the clock nets keep their wires here.
#
# The global route then mends the guides of the nets that changed.

set ::env(ODB_FILE) $::env(ROUTE_INPUT)
set ::env(CORNER_LIST) slow
source flow/setup.tcl
source flow/hold_clocks.tcl
source flow/held_patches.tcl
source flow/held_nets.tcl
source flow/pin_clearance.tcl
source flow/slew_split.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
source constraints/depth_completion.flow.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
remove_fillers

# The extraction runs in a session of its own (flow/extract_spef.tcl),
# since the extractor orders the wires that it reads, the clock nets'
# included, and those must stay as the base wrote them.
set spef_file $::env(RESULTS_DIR)/route_obstructed_input.spef
set openroad openroad
if {[info exists ::env(OPENROAD_EXE)]} { set openroad $::env(OPENROAD_EXE) }
exec env ODB_FILE=$::env(ROUTE_INPUT) SPEF_FILE=$spef_file $openroad \
    -no_init -no_splash -threads [ord::thread_count] -exit flow/extract_spef.tcl >@ stdout 2>@ stderr
read_spef $spef_file
file delete $spef_file

set slew_limit 320.0
set_max_transition [expr {0.95 * $slew_limit}] [current_design]
global_route -start_incremental
set split_nets 0
set split_buffers 0
foreach name [slew_violator_nets] {
    set net [$block findNet $name]
    if {[clock_net $net]} {
        utl::warn FLW 4112 "clock net $name is over 95% of the slew limit and keeps its wire"
        continue
    }
    incr split_buffers [split_net_loads $net 12 BUFx4_ASAP7_75t_R]
    incr split_nets
}
set_max_transition $slew_limit [current_design]
utl::info FLW 4113 "$split_nets nets over 95% of the slew limit on the round's routing split with $split_buffers buffers"
if {$split_buffers} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [string match slew_last* [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

set names {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [clock_net $net]} { lappend names [$net getName] }
}
set patches [wire_patches $names $::env(RESULTS_DIR)/route_obstructed_held.def]
set cells [lmap inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] || [$inst getPlacementStatus] ne "PLACED"} continue
    set inst
}]
set bins [clearance_boxes $names $patches]
set bad [clearance_check $cells $bins "ahead of the route"]
if {[llength $bad]} {
    # A cell on a clock net cannot move, since that net keeps its wire
    set held_names [dict create]
    foreach name $names { dict set held_names $name 1 }
    foreach inst $bad {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $held_names [$net getName]]} {
                utl::error FLW 4103 "[$inst getName] is too close to a clock wire and cannot move, since its pin [[$iterm getMTerm] getName] is on the held clock net [$net getName]"
            }
        }
    }
    clearance_clear $bad $bins "ahead of the route"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/route_obstructed_congestion.rpt
check_placement -verbose

# A trial stops ahead of the detailed routing
if {[info exists ::env(ROUTE_OBSTRUCTED_TRIAL)] && $::env(ROUTE_OBSTRUCTED_TRIAL)} {
    write_db $::env(RESULTS_DIR)/6_0_route_obstructed_trial.odb
    exit
}

set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [clock_net $net]} continue
    if {![llength [$net getGuides]]} { utl::error FLW 4101 "net [$net getName] has a wire and no guides" }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
set held [lmap name $names { obstruct_net [$block findNet $name] $patches }]
set obstruction_count 0
foreach entry $held { incr obstruction_count [llength [lindex $entry 1]] }
utl::info FLW 4102 "$rerouted nets to route again, [llength $held] clock nets held as $obstruction_count obstructions"

route_held $held release_obstructed $::env(REPORTS_DIR)/route_obstructed_drc.rpt $::env(ROUTE_OUTPUT)
