# ==========================================================================
# pins.tcl  Port sides and regions for the pin placer
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set width  [expr {[$die dx] / double($dbu)}]

proc ports_matching {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    if {![llength $names]} {
        utl::error FLW 920 "no port matches $patterns"
    }
    return $names
}

# --------------------------------------------------------------------------
# Streams
# --------------------------------------------------------------------------

# Vertical span of each lane's macro row
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {u_lane([0-3])/} [$inst getName] -> lane
    set box [$inst getBBox]
    set row_low($lane)  [expr {[$box yMin] / double($dbu)}]
    set row_high($lane) [expr {[$box yMax] / double($dbu)}]
}

# On the edge of its own quadrant a lane takes the outer half of its row,
# and the other lane of that row the inner half.
proc half {lane which} {
    upvar row_low row_low row_high row_high
    set middle [expr {($row_low($lane) + $row_high($lane)) / 2.0}]
    set north [expr {$lane == 0 || $lane == 1}]
    if {($which eq "outer") == $north} {
        return [format "%.3f-%.3f" $middle $row_high($lane)]
    }
    return [format "%.3f-%.3f" $row_low($lane) $middle]
}

foreach lane {0 1 2 3} {
    set west_half [expr {$lane == 0 || $lane == 3 ? "outer" : "inner"}]
    set east_half [expr {$lane == 1 || $lane == 2 ? "outer" : "inner"}]
    set_io_pin_constraint -region left:[half $lane $west_half] \
        -pin_names [ports_matching $block [list "s_axis${lane}_*"]]
    set_io_pin_constraint -region right:[half $lane $east_half] \
        -pin_names [ports_matching $block [list "m_axis${lane}_*"]]
}

# --------------------------------------------------------------------------
# North edge
# --------------------------------------------------------------------------

# core_clk enters at the middle, and a gap of 10 um on either side keeps
# the trunk clear of other pins.
set gap 10.0
set_io_pin_constraint -region top:[format "%.3f-%.3f" [expr {$centre - 0.5}] [expr {$centre + 0.5}]] \
    -pin_names core_clk
set_io_pin_constraint -region top:[format "%.3f-%.3f" [expr {$width * 0.1}] [expr {$centre - $gap}]] \
    -pin_names [ports_matching $block {H* irq}]
set_io_pin_constraint -region top:[format "%.3f-%.3f" [expr {$centre + $gap}] [expr {$width * 0.9}]] \
    -pin_names [ports_matching $block {core_rst_n scan_* test_mode}]
