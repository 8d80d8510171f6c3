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

# Holds a net for a detailed route as routing obstructions: it is held as
# hold_net holds it (hold_clocks.tcl), its patches join the special wire
# (held_patches.tcl), and the special wire's shapes, each via's on every
# layer, then stand as obstructions in place of the special wire. Returns
# the entry that release_obstructed takes: {held obstructions}.
proc obstruct_net {net patches} {
    set block [ord::get_db_block]
    set entry [hold_net $net]
    hold_patches $entry $patches
    set swire [lindex $entry 2]
    set obstructions {}
    foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} { set via [$sbox getBlockVia] }
            lassign [$sbox getViaXY] x y
            foreach box [$via getBoxes] {
                lappend obstructions [odb::dbObstruction_create $block [$box getTechLayer] \
                    [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            }
        } else {
            lappend obstructions [odb::dbObstruction_create $block [$sbox getTechLayer] \
                [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
    odb::dbSWire_destroy $swire
    $net clearSpecial
    return [list $entry $obstructions]
}

# release_net destroys the held net's special wire, so an empty one
# stands in for it
proc release_obstructed {held} {
    lassign $held entry obstructions
    foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
    set net [lindex $entry 0]
    release_net [lreplace $entry 2 2 [odb::dbSWire_create $net ROUTED]]
}

# Detailed route, release of the held nets by the procedure RELEASE, fill,
# and the database written to OUTPUT
proc route_held {held release drc_report output} {
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    foreach entry $held { $release $entry }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    write_db $output
}
