# ==========================================================================
# clock_cells.tcl  Clock network cells by tree level
# ==========================================================================

# Walks each clock from its port through every buffer, inverter and clock
# gate, and writes one line for each cell that it meets: clock, level
# (1 for a cell on the port's net), master and instance name. Registers
# and macros end the walk.
set db [ord::get_db]
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set out [open $::env(CELLS_FILE) w]
puts $out "clock\tlevel\tmaster\tinstance"

set total 0
foreach clock {core_clk HCLK} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "FAIL  no net on clock port $clock"
        exit 1
    }
    set seen [dict create]
    set level 1
    set front [list [$port getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} continue
                if {[dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                puts $out "$clock\t$level\t[$master getName]\t[$inst getName]"
                incr total
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
        incr level
    }
}
close $out

if {$total == 0} {
    puts "FAIL  no clock cell found"
    exit 1
}
puts "clock_cells: $total cells written to $::env(CELLS_FILE)"
