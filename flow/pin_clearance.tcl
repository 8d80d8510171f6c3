# ==========================================================================
# pin_clearance.tcl  Cell pins kept clear of the held clock wires
# ==========================================================================

# The scan flops' SE, D and SI pins are M2 rails inside the cell (SDFHx1:
# SE from 0.211 to 1.229 um, on the track 0.036 to 0.054 um above the
# cell's edge). The clock nets keep their wires through every route of
# the second revision. A cell that the ECO adds or moves, with such a rail
# on the track of a clock wire or within its end-of-line keep-out, is a
# short or a spacing marker that no route mends. On F17-ECO3 that gave
# sign-off's two shorts (the SE rails of the new flops u_lane0/pick_clip
# and u_lane3/weight_clip under leaf clock wires) and its four markers at
# one place (the SE rail of u_lane0/delta_clip ending 4 nm short of a
# leaf clock wire on the same track).
#
# Requires hold_clocks.tcl (clock_net) and held_patches.tcl (wire_patches).

# Along its track, a pin shape keeps this clear of a clock shape, and
# across the track this much, which a wire on the next track keeps.
set clearance_along  0.031
set clearance_across 0.000
set clearance_bin    2.0

# Boxes of the named nets' wires, vias and router patches on routing
# layers above M1, binned: {layer,column,row {{x1 y1 x2 y2 net} ...} ...}
proc clearance_boxes {names patches} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set bins [dict create]
    set count 0
    set path [odb::new_dbWirePath]
    set step [odb::new_dbWirePathShape]
    set walk [odb::new_dbWirePathItr]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { utl::error FLW 5101 "net $name not found" }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $walk begin $wire
        while {[$walk getNextPath $path]} {
            while {[$walk getNextShape $step]} {
                set shape [odb::dbWirePathShape_shape_get $step]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set bbox [$via getBBox]
                    set dx [expr {[$shape xMin] - [$bbox xMin]}]
                    set dy [expr {[$shape yMin] - [$bbox yMin]}]
                    foreach box [$via getBoxes] {
                        incr count [clearance_bin_box bins $name [$box getTechLayer] [expr {[$box xMin] + $dx}] \
                            [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
                    }
                } else {
                    incr count [clearance_bin_box bins $name [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax]]
                }
            }
        }
        if {[dict exists $patches $name]} {
            foreach patch [dict get $patches $name] {
                lassign $patch layer x1 y1 x2 y2
                incr count [clearance_bin_box bins $name [$tech findLayer $layer] $x1 $y1 $x2 $y2]
            }
        }
    }
    utl::info FLW 5102 "$count clock shapes above M1 for the pin clearance"
    return $bins
}

proc clearance_bin_box {bins_name net layer x1 y1 x2 y2} {
    upvar $bins_name bins
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} { return 0 }
    set step [expr {int($::clearance_bin * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set name [$layer getName]
    for {set col [expr {$x1 / $step}]} {$col <= $x2 / $step} {incr col} {
        for {set row [expr {$y1 / $step}]} {$row <= $y2 / $step} {incr row} {
            dict lappend bins $name,$col,$row [list $x1 $y1 $x2 $y2 $net]
        }
    }
    return 1
}

# Pin and obstruction shapes of a master above M1, in the master's frame:
# {{layer x1 y1 x2 y2 pin} ...}, cached by master name
proc clearance_master_shapes {master} {
    set name [$master getName]
    if {[info exists ::clearance_masters($name)]} { return $::clearance_masters($name) }
    set shapes {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} continue
                lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$mterm getName]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} continue
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] OBS]
    }
    set ::clearance_masters($name) $shapes
    return $shapes
}

# The clock shapes of other nets that a placed instance's shapes above M1
# come too close to: {{pin layer x1 y1 x2 y2} ...}, empty when the
# instance is clear. A clock pin's own net may touch it.
proc clearance_conflicts {inst bins} {
    set shapes [clearance_master_shapes [$inst getMaster]]
    if {![llength $shapes]} { return {} }
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set along  [expr {int(round($::clearance_along * $dbu))}]
    set across [expr {int(round($::clearance_across * $dbu))}]
    set step   [expr {int($::clearance_bin * $dbu)}]
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set found {}
    foreach shape $shapes {
        lassign $shape layer bx1 by1 bx2 by2 pin
        set own ""
        if {$pin ne "OBS"} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} { set own [$net getName] }
        }
        switch $orient {
            R0     { set box [list [expr {$x + $bx1}] [expr {$y + $by1}] [expr {$x + $bx2}] [expr {$y + $by2}]] }
            MX     { set box [list [expr {$x + $bx1}] [expr {$y + $height - $by2}] [expr {$x + $bx2}] [expr {$y + $height - $by1}]] }
            MY     { set box [list [expr {$x + $width - $bx2}] [expr {$y + $by1}] [expr {$x + $width - $bx1}] [expr {$y + $by2}]] }
            R180   { set box [list [expr {$x + $width - $bx2}] [expr {$y + $height - $by2}] [expr {$x + $width - $bx1}] [expr {$y + $height - $by1}]] }
            default { utl::error FLW 5103 "[$inst getName] has orientation $orient, which the pin clearance does not take" }
        }
        lassign $box x1 y1 x2 y2
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set x1 [expr {$x1 - $along}];  set x2 [expr {$x2 + $along}]
            set y1 [expr {$y1 - $across}]; set y2 [expr {$y2 + $across}]
        } else {
            set x1 [expr {$x1 - $across}]; set x2 [expr {$x2 + $across}]
            set y1 [expr {$y1 - $along}];  set y2 [expr {$y2 + $along}]
        }
        set name [$layer getName]
        for {set col [expr {$x1 / $step}]} {$col <= $x2 / $step} {incr col} {
            for {set row [expr {$y1 / $step}]} {$row <= $y2 / $step} {incr row} {
                if {![dict exists $bins $name,$col,$row]} continue
                foreach other [dict get $bins $name,$col,$row] {
                    lassign $other ox1 oy1 ox2 oy2 other_net
                    if {$other_net eq $own} continue
                    if {$ox1 < $x2 && $ox2 > $x1 && $oy1 < $y2 && $oy2 > $y1} {
                        lappend found [list $pin $name $ox1 $oy1 $ox2 $oy2]
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}

# The instances among INSTS that conflict, each reported
proc clearance_check {insts bins tag} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set bad {}
    foreach inst $insts {
        set conflicts [clearance_conflicts $inst $bins]
        if {![llength $conflicts]} continue
        lappend bad $inst
        lassign [lindex $conflicts 0] pin layer x1 y1 x2 y2
        utl::warn FLW 5104 [format "%s: %s %s/%s (%s at %s) is %d clock shapes too close, first %s (%.3f %.3f) to (%.3f %.3f) um" \
            $tag [[$inst getMaster] getName] [$inst getName] $pin [$inst getOrient] [$inst getLocation] \
            [llength $conflicts] $layer [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
            [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
    }
    utl::info FLW 5105 "$tag: [llength $bad] of [llength $insts] cells too close to clock wires"
    return $bad
}

# Moves the instances among MOVABLE that conflict, by the detailed placer
# with every other placed cell locked, until none conflicts. The placer
# takes the free site nearest to where a cell stood, and the sites that a
# cell was found too close at stand as placement blockages in its way, so
# that it does not go back to them. Returns the cells moved. Stops with an
# error when a cell is still too close after eight moves.
proc clearance_clear {movable bins tag} {
    set block [ord::get_db_block]
    set moved [dict create]
    set start [dict create]
    set spots [dict create]
    foreach inst $movable { dict set start [$inst getName] [$inst getLocation] }
    for {set round 1} {1} {incr round} {
        set bad [clearance_check $movable $bins "$tag, round $round"]
        if {![llength $bad]} break
        set bad_names {}
        foreach inst $bad {
            set name [$inst getName]
            set box [$inst getBBox]
            dict lappend spots $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[llength [dict get $spots $name]] > 8} {
                utl::error FLW 5106 "$name is still too close to a clock wire after 8 moves"
            }
            lassign [dict get $start $name] x y
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set moved $name $inst
            lappend bad_names $name
        }
        set blockages {}
        foreach name $bad_names {
            foreach spot [dict get $spots $name] {
                lappend blockages [odb::dbBlockage_create $block {*}$spot]
            }
        }
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED" || [$inst getName] in $bad_names} continue
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        detailed_placement
        foreach inst $locked { $inst setPlacementStatus PLACED }
        foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
    }
    foreach inst [dict values $moved] {
        utl::info FLW 5107 "$tag: [$inst getName] moved from [dict get $start [$inst getName]] to [$inst getLocation] [$inst getOrient]"
    }
    return [dict values $moved]
}
