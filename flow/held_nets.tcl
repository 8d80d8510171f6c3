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
