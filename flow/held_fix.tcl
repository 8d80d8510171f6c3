# ==========================================================================
# held_fix.tcl  Signal nets at routing markers routed again, tree held
# ==========================================================================

# Reads HELD_INPUT, routes the nets listed in HELD_NETS again with every
# clock net held and every other wire kept, and writes HELD_OUTPUT. Nets at
# the pins listed in HELD_PINS are routed again as well: with kept wires,
# the router gives access points only to the pins of the nets that it
# routes, and stops with DRT-1231 when it reroutes another net.
#
# Routed again unchanged, the nets came back to the same markers (234 of
# 247 on F17's second ECO), since the router does not see the rule that
# they break. Each marker box of the checks so far (HELD_ZONES, a list of
# files) is therefore blocked on its layer, grown by zone_margin, for the
# routing, and the blockages are removed afterwards.

read_db $::env(HELD_INPUT)
source flow/hold_clocks.tcl
source flow/held_patches.tcl
source flow/held_nets.tcl
set block [ord::get_db_block]
remove_fillers

set names {}
set file [open $::env(HELD_NETS)]
while {[gets $file name] >= 0} {
    if {$name ne ""} { lappend names $name }
}
close $file
if {[info exists ::env(HELD_PINS)] && [file exists $::env(HELD_PINS)]} {
    lappend names {*}[stopped_pin_nets $::env(HELD_PINS)]
}

set rerouted 0
foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 3007 "net $name not found" }
    if {[clock_net $net] || [$net getWire] eq "NULL"} continue
    if {![llength [$net getGuides]]} { utl::error FLW 3008 "net $name has no guides" }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}

set clock_names {}
foreach net [$block getNets] {
    if {[clock_net $net] && [$net getWire] ne "NULL"} { lappend clock_names [$net getName] }
}
lassign [hold_nets $clock_names $::env(RESULTS_DIR)/held_fix.def] held patch_count
utl::info FLW 3009 "$rerouted nets to route again, [llength $held] clock nets held with $patch_count patches"

set zone_margin [expr {round(0.02 * [$block getDbUnitsPerMicron])}]
set tech [[ord::get_db] getTech]
set blockages {}
foreach zones_file $::env(HELD_ZONES) {
    set file [open $zones_file]
    while {[gets $file line] >= 0} {
        if {$line eq ""} continue
        lassign $line layer x1 y1 x2 y2
        lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
            [expr {$x1 - $zone_margin}] [expr {$y1 - $zone_margin}] \
            [expr {$x2 + $zone_margin}] [expr {$y2 + $zone_margin}]]
    }
    close $file
}
utl::info FLW 3011 "[llength $blockages] marker boxes blocked"

detailed_route -output_drc $::env(REPORTS_DIR)/held_fix_drc.rpt -droute_end_iter 64 -verbose 1
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
foreach entry $held { release_net $entry }

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(HELD_OUTPUT)
