# ==========================================================================
# route_mend.tcl  Route again the nets that the grade's last route left
#                 too close to a held wire
# ==========================================================================

# Reads ROUTE_MEND_INPUT, the database of flow/1ghz/slew_mend.tcl, and
# writes ROUTE_MEND_OUTPUT. The last route (flow/1ghz/slew_route.tcl)
# holds the clock nets and the nets of little slack as routing
# obstructions, and the detailed router does not apply the spacing rules
# that need a wire's own edges (corner spacing, end-of-line keep-out) to an
# obstruction. Each net named in ROUTE_MEND_NETS, one a line with '#'
# starting a comment, loses its wire and is routed again with every other
# net kept as a wire of its own, so that the router sees the neighbours
# as wires. The stage stops unless the route ends with no marker, and
# unless the sign-off command's rule check, run here on a window around
# each routed net, finds none there either.

set ::env(ODB_FILE) $::env(ROUTE_MEND_INPUT)
set ::env(CORNER_LIST) {slow}
source flow/setup.tcl
set block [ord::get_db_block]

set names {}
set file [open $::env(ROUTE_MEND_NETS)]
foreach line [split [read $file] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line ne ""} { lappend names $line }
}
close $file
if {![llength $names]} { utl::error FLW 4160 "$::env(ROUTE_MEND_NETS) names no net" }

# A route of a few nets on a routed block can stop on a pin of an
# untouched net that has no access point (DRT-1231). The make rule then
# lists that pin in ROUTE_MEND_STOPPED and runs the step again, and the
# pin's net is routed again as well.
source flow/held_nets.tcl
if {[info exists ::env(ROUTE_MEND_STOPPED)] && [file exists $::env(ROUTE_MEND_STOPPED)]} {
    foreach name [stopped_pin_nets $::env(ROUTE_MEND_STOPPED)] {
        if {$name ni $names} { lappend names $name }
    }
}

remove_fillers
global_route -start_incremental
set nets {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 4161 "net $name is not in the database" }
    if {[$net isSpecial] || [$net getWire] eq "NULL"} { utl::error FLW 4162 "net $name has no signal wire" }
    odb::dbWire_destroy [$net getWire]
    lappend nets $net
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/route_mend_congestion.rpt
foreach net $nets {
    if {![llength [$net getGuides]]} { utl::error FLW 4163 "net [$net getName] has no guides" }
}
utl::info FLW 4164 "[llength $nets] nets to route again: [join $names {, }]"

set drc_report $::env(REPORTS_DIR)/route_mend_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
foreach net $nets {
    if {[$net getWire] eq "NULL"} { utl::error FLW 4165 "net [$net getName] is not routed" }
}
set file [open $drc_report]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
if {$markers} { utl::error FLW 4166 "the route left $markers markers ($drc_report)" }

# A window 3 um around the guides of each routed net, checked as the sign-off command
# checks a tile
set margin [expr {3 * [$block getDbUnitsPerMicron]}]
set total 0
foreach net $nets {
    set guides [$net getGuides]
    if {![llength $guides]} { utl::error FLW 4167 "net [$net getName] has no guides" }
    set x0 {}; set y0 {}; set x1 {}; set y1 {}
    foreach guide $guides {
        set box [$guide getBox]
        lappend x0 [$box xMin]; lappend y0 [$box yMin]; lappend x1 [$box xMax]; lappend y1 [$box yMax]
    }
    set window [list [expr {[tcl::mathfunc::min {*}$x0] - $margin}] [expr {[tcl::mathfunc::min {*}$y0] - $margin}] \
                    [expr {[tcl::mathfunc::max {*}$x1] + $margin}] [expr {[tcl::mathfunc::max {*}$y1] + $margin}]]
    set report $::env(REPORTS_DIR)/route_mend_check_[regsub -all {[^A-Za-z0-9_]} [$net getName] _].rpt
    drt::check_drc -box $window -output_file $report -marker_name route_mend
    set file [open $report]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    utl::info FLW 4168 "net [$net getName]: $count markers in its window ($report)"
    incr total $count
}
if {$total} { utl::error FLW 4169 "$total markers around the routed nets" }

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ROUTE_MEND_OUTPUT)
