# ==========================================================================
# abstract_dump.tcl  Outline and pin shapes of one database
# ==========================================================================

read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set out [open $::env(ABSTRACT_DUMP) w]

# Outline
puts $out "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# Ports and pin shapes
set ports 0
set shapes 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    puts $out "port $name [$bterm getIoType] [$bterm getSigType]"
    incr ports
    foreach bpin [$bterm getBPins] {
        set status [$bpin getPlacementStatus]
        foreach box [$bpin getBoxes] {
            puts $out "shape $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $status"
            incr shapes
        }
    }
}

# The closing counts show that the dump is complete
puts $out "end $ports $shapes"
close $out
