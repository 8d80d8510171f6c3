# ==========================================================================
# window_markers.tcl  Rule markers in a window around a routed net
# ==========================================================================

# A window around the guides of each routed net, checked as the sign-off
# command checks a tile. A shape cut by the window's edge reads as a
# marker there, so the window is checked at two margins, 3 and 4 um, and
# only a marker that both checks give counts, as the sign-off command
# counts only a marker that two tilings give.
proc window_markers {net margin_um report} {
    set block [ord::get_db_block]
    set guides [$net getGuides]
    if {![llength $guides]} { utl::error FLW 4167 "net [$net getName] has no guides" }
    set margin [expr {round($margin_um * [$block getDbUnitsPerMicron])}]
    set x0 {}; set y0 {}; set x1 {}; set y1 {}
    foreach guide $guides {
        set box [$guide getBox]
        lappend x0 [$box xMin]; lappend y0 [$box yMin]; lappend x1 [$box xMax]; lappend y1 [$box yMax]
    }
    set window [list [expr {[tcl::mathfunc::min {*}$x0] - $margin}] [expr {[tcl::mathfunc::min {*}$y0] - $margin}] \
                    [expr {[tcl::mathfunc::max {*}$x1] + $margin}] [expr {[tcl::mathfunc::max {*}$y1] + $margin}]]
    drt::check_drc -box $window -output_file $report -marker_name route_mend
    # A marker is its type, its sources and its box, read from the report
    set markers {}
    set file [open $report]
    set marker ""
    foreach line [split [read $file] "\n"] {
        set line [string trim $line]
        if {[string match "violation type:*" $line]} {
            set marker $line
        } elseif {$marker ne "" && [string match "bbox = *" $line]} {
            lappend markers "$marker; $line"
            set marker ""
        } elseif {$marker ne "" && $line ne ""} {
            append marker "; $line"
        }
    }
    close $file
    return $markers
}

