# ==========================================================================
# power_sources.tcl  Bump feed points on the M9 straps
# ==========================================================================

# Each rail has bumps on a 50 um pitch, VSS offset 25 um east of VDD. A
# bump feeds the M9 straps of its own net under its 16 um pad, one point
# per strap at the pad centre line.
set pitch 50.0
set pad   16.0
set first(VDD) {25.0 25.0}
set first(VSS) {50.0 25.0}

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

set output [open $::env(SOURCES_FILE) w]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }

    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    if {![llength $straps]} { error "net $name has no M9 straps" }

    set points {}
    lassign $first($name) x0 y0
    for {set y $y0} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
        for {set x $x0} {$x + $pad / 2 <= $width} {set x [expr {$x + $pitch}]} {
            foreach strap $straps {
                lassign $strap x1 x2 y1 y2
                if {$x2 < $x - $pad / 2 || $x1 > $x + $pad / 2 || $y < $y1 || $y > $y2} continue
                lappend points [format {["M9", %.3f, %.3f]} [expr {($x1 + $x2) / 2}] $y]
            }
        }
    }
    if {![llength $points]} { error "no M9 strap of $name lies under a bump" }
    puts $output "sources.$name = \[[join $points {, }]\]"
    puts "$name: [llength $points] feed points"
}
close $output
