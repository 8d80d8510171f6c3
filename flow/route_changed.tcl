# ==========================================================================
# route_changed.tcl  Detailed routing of the nets that an ECO changed
# ==========================================================================

# Reads ROUTE_INPUT, an ECO's placed database whose nets still carry the
# wires of ROUTE_REFERENCE, the routed database that the ECO started from.
# A net is changed if it is new, if its pins differ from the reference's,
# or if one of its cells moved or took a master with other pin shapes.
# Only the changed nets, the signal nets around the changed cells, and the
# nets at the pins listed in ROUTE_PINS lose their wires and are routed
# again. Every other wire stays, and every unchanged clock net is held for
# the routing as a special net. Writes ROUTE_OUTPUT, filled, and the
# routed nets to ROUTE_NETS. It is a trial stage (make eco-changed) and
# not part of the second revision's flow.
#
# The revision's flow routes every signal net again around the held clock
# tree. On F17's second ECO that lengthened lane 1's scan-enable nets
# beyond the slew limit, and sign-off found 339 routing markers where the
# new wires met the held clock wires (333 of them corner spacing, such as
# a signal via's enclosure 3 nm from a clock via's): the router does not
# hold its wires to the corner and end-of-line rules against held shapes.
# This stage keeps the base's wires where the change does not reach.
#
# With kept wires, the router stops with DRT-1231 (a pin without access
# point) when it rips up a net whose wire it kept, although the database
# stores an access point for each such pin. flow/route_changed.sh then
# runs the routing again with that pin's net routed as well.

read_db $::env(ROUTE_INPUT)
source flow/hold_clocks.tcl
source flow/held_patches.tcl
source flow/held_nets.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set reference_db [odb::dbDatabase_create]
odb::read_db $reference_db $::env(ROUTE_REFERENCE)
set reference [[$reference_db getChip] getBlock]

# --------------------------------------------------------------------------
# Changed nets
# --------------------------------------------------------------------------

# Pin shapes of a master, by name: a threshold swap keeps them
set ::master_shapes [dict create]
proc master_shapes {master} {
    set name [$master getName]
    if {[dict exists $::master_shapes $name]} { return [dict get $::master_shapes $name] }
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    dict set ::master_shapes $name $shapes
    return $shapes
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins "port/[$bterm getName]" }
    return [lsort $pins]
}

# Cells that are new, moved or of other pin shapes
set moved [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set old [$reference findInst [$inst getName]]
    if {$old eq "NULL"
        || [$inst getLocation] ne [$old getLocation]
        || [$inst getOrient] ne [$old getOrient]
        || [master_shapes [$inst getMaster]] ne [master_shapes [$old getMaster]]} {
        dict set moved [$inst getName] 1
    }
}

set changed [dict create]
set reasons [dict create new 0 pins 0 cells 0 unrouted 0 neighbour 0 stopped 0]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set name [$net getName]
    set old [$reference findNet $name]
    set reason ""
    if {$old eq "NULL"} {
        set reason new
    } elseif {[net_pins $net] ne [net_pins $old]} {
        set reason pins
    } elseif {[$net getWire] eq "NULL"} {
        set reason unrouted
    } else {
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} {
                set reason cells
                break
            }
        }
    }
    if {$reason ne ""} {
        dict set changed $name $reason
        dict incr reasons $reason
    }
}

# Neighbours of the changed cells: nets with a pin on a cell within
# ROUTE_CELL_MARGIN (um, default 0.3) of a new, moved or reshaped cell, and
# nets with a wire on M1 to M3 over such a cell. The router may then
# move them, rather than rip up kept wires at the new cells: on F17's
# ECO, with only the changed nets routed and every other net held, 18 to
# 36 violations (17 of them shorts on M2) stayed from its seventh pass to
# its 37th.
set dbu [$block getDbUnitsPerMicron]
set cell_margin 0.3
if {[info exists ::env(ROUTE_CELL_MARGIN)]} { set cell_margin $::env(ROUTE_CELL_MARGIN) }
set cell_margin [expr {round($cell_margin * $dbu)}]
set bucket [expr {10 * $dbu}]
set seeds [dict create]
proc bucket_keys {x1 y1 x2 y2} {
    set keys {}
    for {set i [expr {$x1 / $::bucket}]} {$i <= $x2 / $::bucket} {incr i} {
        for {set j [expr {$y1 / $::bucket}]} {$j <= $y2 / $::bucket} {incr j} { lappend keys "$i,$j" }
    }
    return $keys
}
proc near_seed {x1 y1 x2 y2} {
    foreach key [bucket_keys $x1 $y1 $x2 $y2] {
        if {![dict exists $::seeds $key]} continue
        foreach box [dict get $::seeds $key] {
            lassign $box a b c d
            if {$x1 <= $c && $x2 >= $a && $y1 <= $d && $y2 >= $b} { return 1 }
        }
    }
    return 0
}
foreach name [dict keys $moved] {
    set box [[$block findInst $name] getBBox]
    set seed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach key [bucket_keys {*}$seed] { dict lappend seeds $key $seed }
}
proc add_neighbour {net} {
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [clock_net $net]} return
    if {[dict exists $::changed [$net getName]]} return
    dict set ::changed [$net getName] neighbour
    dict incr ::reasons neighbour
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[near_seed [expr {[$box xMin] - $cell_margin}] [expr {[$box yMin] - $cell_margin}] \
            [expr {[$box xMax] + $cell_margin}] [expr {[$box yMax] + $cell_margin}]]} {
        foreach iterm [$inst getITerms] { add_neighbour [$iterm getNet] }
    }
}
set low_layers {M1 M2 M3}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [clock_net $net] || [dict exists $changed [$net getName]]} continue
    set path [odb::new_dbWirePath]
    set step [odb::new_dbWirePathShape]
    set walk [odb::new_dbWirePathItr]
    $walk begin [$net getWire]
    set over 0
    while {!$over && [$walk getNextPath $path]} {
        while {[$walk getNextShape $step]} {
            set shape [odb::dbWirePathShape_shape_get $step]
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getName] ni $low_layers} continue
            if {[near_seed [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                set over 1
                break
            }
        }
    }
    if {$over} { add_neighbour $net }
}

# Nets at the pins that stopped an earlier try (DRT-1231)
if {[info exists ::env(ROUTE_PINS)] && [file exists $::env(ROUTE_PINS)]} {
    foreach name [stopped_pin_nets $::env(ROUTE_PINS)] {
        if {![dict exists $changed $name]} {
            dict set changed $name stopped
            dict incr reasons stopped
        }
    }
}
utl::info FLW 4002 "[dict size $moved] cells new, moved or of other pin shapes; [dict size $changed] nets to route: $reasons"

set file [open $::env(ROUTE_NETS) w]
dict for {name reason} $changed { puts $file "$name $reason" }
close $file

# --------------------------------------------------------------------------
# Guides and wires
# --------------------------------------------------------------------------

# The global router routes again each net whose pins change while it runs
# incrementally, so each changed net lets go of one pin and takes it back.
global_route -start_incremental
dict for {name reason} $changed {
    set net [$block findNet $name]
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    $iterm disconnect
    $iterm connect $net
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$::env(ROUTE_STEM)_congestion.rpt
# A round's placed database is written ahead of its incremental global
# route, and the nets that it creates had no guides after the one above on
# F17's ECO. The global route then runs again for every net.
set unguided 0
dict for {name reason} $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    if {![llength [$net getGuides]]} { incr unguided }
}
if {$unguided} {
    utl::warn FLW 4005 "$unguided nets to route have no guides after the incremental global route; global route of every net"
    global_route -congestion_report_file $::env(REPORTS_DIR)/$::env(ROUTE_STEM)_congestion.rpt
    dict for {name reason} $changed {
        if {![llength [[$block findNet $name] getGuides]]} { utl::error FLW 4003 "net $name has no guides after the global route" }
    }
}

# Every unchanged clock net with a wire is held, with its router patches
set names {}
foreach net [$block getNets] {
    if {[clock_net $net] && [$net getWire] ne "NULL" && ![dict exists $changed [$net getName]]} {
        lappend names [$net getName]
    }
}
lassign [hold_nets $names $::env(RESULTS_DIR)/$::env(ROUTE_STEM)_held.def] held patch_count
utl::info FLW 4004 "[dict size $changed] nets to route, [llength $held] clock nets held with $patch_count patches"

route_held $held release_net $::env(REPORTS_DIR)/$::env(ROUTE_STEM)_drc.rpt $::env(ROUTE_OUTPUT)
