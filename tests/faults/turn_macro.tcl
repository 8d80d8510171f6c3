# ==========================================================================
# turn_macro.tcl  Turn one line-buffer macro to R180
# ==========================================================================

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set macro [$block findInst $::env(TURN_MACRO)]
if {$macro eq "NULL" || ![[$macro getMaster] isBlock]} {
    puts "FAIL  macro $::env(TURN_MACRO) not found"
    exit 1
}

# The macro keeps its outline and its locked status, so only the
# orientation is wrong. A locked instance cannot be turned, hence the
# status is lifted for the turn.
set box [$macro getBBox]
set x [$box xMin]
set y [$box yMin]
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setLocation $x $y
$macro setPlacementStatus $status
puts "$::env(TURN_MACRO) turned to [$macro getOrient] at ($x, $y)"

write_db $::env(BAD_FILE)
