# ==========================================================================
# held_nets.tcl  Named nets held with their router patches
# ==========================================================================

# Holds each named net (hold_clocks.tcl) with the router patches that a
# DEF of the block gives it (held_patches.tcl), and returns the held
# entries and the patch count: {entries patches}. DEF_FILE is written and
# removed on the way.
proc hold_nets {names def_file} {
    set block [ord::get_db_block]
    set patches [wire_patches $names $def_file]
    set held {}
    set patch_count 0
    foreach name $names {
        set entry [hold_net [$block findNet $name]]
        incr patch_count [hold_patches $entry $patches]
        lappend held $entry
    }
    return [list $held $patch_count]
}

# Net names of the pins listed in FILE, one a line, as DRT-1231 names the
# pins at which a try of the router stopped
proc stopped_pin_nets {file_name} {
    set block [ord::get_db_block]
    set names {}
    set file [open $file_name]
    while {[gets $file pin] >= 0} {
        if {$pin eq ""} continue
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            close $file
            utl::error FLW 3006 "pin $pin has no net"
        }
        lappend names [[$iterm getNet] getName]
    }
    close $file
    return $names
}

# Holds a net for a detailed route as routing obstructions: its wire's
# shapes, its vias' shapes on each layer and its patches (held_patches.tcl)
# become obstructions, its wire and guides are set aside and its instance
# pins let go. Returns the entry that release_obstructed takes.
proc obstruct_net {net patches} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set wire [$net getWire]
    set boxes {}
    set path [odb::new_dbWirePath]
    set step [odb::new_dbWirePathShape]
    set walk [odb::new_dbWirePathItr]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $step]} {
            set shape [odb::dbWirePathShape_shape_get $step]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set origin [$via getBBox]
                set dx [expr {[$shape xMin] - [$origin xMin]}]
                set dy [expr {[$shape yMin] - [$origin yMin]}]
                foreach box [$via getBoxes] {
                    lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
                }
            } else {
                lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    if {[dict exists $patches [$net getName]]} {
        foreach patch [dict get $patches [$net getName]] {
            lassign $patch layer x1 y1 x2 y2
            lappend boxes [list [$tech findLayer $layer] $x1 $y1 $x2 $y2]
        }
    }
    set obstructions [lmap box $boxes { odb::dbObstruction_create $block {*}$box }]
    set guides [lmap guide [$net getGuides] {
        list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
            [$guide isConnectedToTerm] [$guide isJumper]
    }]
    set pins [$net getITerms]
    $wire detach
    $net clearGuides
    foreach pin $pins { $pin disconnect }
    return [list $net $wire $pins $guides $obstructions]
}

proc release_obstructed {entry} {
    lassign $entry net wire pins guides obstructions
    foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
    foreach pin $pins { $pin connect $net }
    $wire attach $net
    foreach guide $guides {
        lassign $guide layer via_layer box congested to_term jumper
        set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $copy setIsConnectedToTerm $to_term
        $copy setIsJumper $jumper
    }
}
