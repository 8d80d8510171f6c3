# ==========================================================================
# move_pin.tcl  One port's pin moved a few tracks along its edge
# ==========================================================================

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set port_name s_axis0_tuser
if {[info exists ::env(MOVE_PORT)]} { set port_name $::env(MOVE_PORT) }
set tracks 4
if {[info exists ::env(MOVE_TRACKS)]} { set tracks $::env(MOVE_TRACKS) }

set bterm [$block findBTerm $port_name]
if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    puts "FAIL  port $port_name not found or without a pin"
    exit 1
}
set bpin  [lindex [$bterm getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set die   [$block getDieArea]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high

# Step direction along the edge
if {$x_low == [$die xMin] || $x_high == [$die xMax]} {
    set step_x 0
    set step_y [expr {$tracks * [$layer getPitchY]}]
    if {$y_low + $y_high > [$die yMin] + [$die yMax]} { set step_y [expr {-$step_y}] }
} elseif {$y_low == [$die yMin] || $y_high == [$die yMax]} {
    set step_x [expr {$tracks * [$layer getPitchX]}]
    set step_y 0
    if {$x_low + $x_high > [$die xMin] + [$die xMax]} { set step_x [expr {-$step_x}] }
} else {
    puts "FAIL  pin of $port_name lies on no edge of the die"
    exit 1
}

# A pin box has no setter, so it is destroyed and drawn again. The
# placement status is kept.
set status [$bpin getPlacementStatus]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {$x_low + $step_x}] [expr {$y_low + $step_y}] \
    [expr {$x_high + $step_x}] [expr {$y_high + $step_y}]
$bpin setPlacementStatus $status
puts "$port_name moved by ($step_x, $step_y) on [$layer getName], $tracks tracks"

write_db $::env(BAD_FILE)
