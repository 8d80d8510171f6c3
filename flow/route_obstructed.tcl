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

read_db $::env(ROUTE_INPUT)
source flow/hold_clocks.tcl
source flow/held_patches.tcl
source flow/held_nets.tcl
set block [ord::get_db_block]
remove_fillers

set rerouted 0
set names {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[clock_net $net]} {
        lappend names [$net getName]
        continue
    }
    if {![llength [$net getGuides]]} { utl::error FLW 4101 "net [$net getName] has a wire and no guides" }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
set patches [wire_patches $names $::env(RESULTS_DIR)/route_obstructed_held.def]
set held [lmap name $names { obstruct_net [$block findNet $name] $patches }]
set obstruction_count 0
foreach entry $held { incr obstruction_count [llength [lindex $entry 1]] }
utl::info FLW 4102 "$rerouted nets to route again, [llength $held] clock nets held as $obstruction_count obstructions"

route_held $held release_obstructed $::env(REPORTS_DIR)/route_obstructed_drc.rpt $::env(ROUTE_OUTPUT)
