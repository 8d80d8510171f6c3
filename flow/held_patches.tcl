# ==========================================================================
# held_patches.tcl  Router patches of held clock nets
# ==========================================================================

# The path iterator that hold_net walks leaves out the rectangles that the
# router adds to a wire for minimum area and end-of-line rules (RECT in a
# DEF). Without them the held copy is smaller than the wire, and on F17's
# ECO 250 of sign-off's 590 routing markers lay at such a patch of a held
# clock net. Tcl reads no RECT from a wire, so the patches are taken from
# a DEF of the block.

# Patches of the named nets: {net {{layer x1 y1 x2 y2} ...} ...}
proc wire_patches {names def_file} {
    set wanted [dict create]
    foreach name $names { dict set wanted $name 1 }
    write_def $def_file
    set patches [dict create]
    set current ""
    set file [open $def_file]
    while {[gets $file line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]
            && $units != [[ord::get_db_block] getDbUnitsPerMicron]} {
            utl::error FLW 3003 "$def_file has $units units a micron, the block [[ord::get_db_block] getDbUnitsPerMicron]"
        }
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set current [expr {[dict exists $wanted $name] ? $name : ""}]
            continue
        }
        if {$current eq "" || [string first RECT $line] < 0} continue
        foreach {match layer x y dx1 dy1 dx2 dy2} [regexp -all -inline \
                {(?:ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line] {
            dict lappend patches $current [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
                [expr {$x + $dx2}] [expr {$y + $dy2}]]
        }
    }
    close $file
    file delete $def_file
    return $patches
}

# Adds a held net's patches to its special wire
proc hold_patches {entry patches} {
    lassign $entry net wire swire
    if {![dict exists $patches [$net getName]]} { return 0 }
    set tech [[ord::get_db] getTech]
    set count 0
    foreach patch [dict get $patches [$net getName]] {
        lassign $patch layer x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
        incr count
    }
    return $count
}
