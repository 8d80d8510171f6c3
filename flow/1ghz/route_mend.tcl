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
# unless the router's rule check (drt::check_drc, which the sign-off
# command runs tile by tile), run here on windows around each routed net,
# finds none of that net there either.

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

# A window around the guides of each routed net, checked as the sign-off
# command checks a tile (flow/1ghz/window_markers.tcl)
source flow/1ghz/window_markers.tcl
set total 0
foreach net $nets {
    set stem $::env(REPORTS_DIR)/route_mend_check_[regsub -all {[^A-Za-z0-9_]} [$net getName] _]
    set near [window_markers $net 3 ${stem}_3um.rpt]
    set far [window_markers $net 4 ${stem}_4um.rpt]
    # A marker counts where both windows give it and the net is among its
    # sources. The rule check also marks shapes of other nets at the edges
    # of the database's global-routing cells, at the same place in both
    # windows; the route's own report covers those nets.
    set both {}
    foreach marker $near {
        if {$marker ni $far} continue
        if {![regexp {srcs: ([^;]*)} $marker -> sources]} { utl::error FLW 4171 "marker without sources: $marker" }
        if {"net:[$net getName]" ni [split $sources " "]} continue
        lappend both $marker
    }
    foreach marker $both { utl::warn FLW 4170 "net [$net getName]: $marker" }
    utl::info FLW 4168 "net [$net getName]: [llength $near] and [llength $far] markers in its windows, [llength $both] in both"
    incr total [llength $both]
}
if {$total} { utl::error FLW 4169 "$total markers around the routed nets" }

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ROUTE_MEND_OUTPUT)
