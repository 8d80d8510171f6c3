# ==========================================================================
# port_window.tcl  Port register clock arrivals against the mean
# ==========================================================================

set ::env(ONE_CORNER) $::env(WINDOW_CORNER)
source flow/setup.tcl

# Before routing the clock wires are estimated on M6, as the tree stage
# builds them
if {$::env(SPEF_FILE) eq "placement"} {
    set_wire_rc -clock -layer M6
    estimate_parasitics -placement
} elseif {[file exists $::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
} else {
    error "parasitics $::env(SPEF_FILE) not found"
}
set ::clock_tree_built 1
read_sdc $::env(WINDOW_SDC)

set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set clock [get_clocks core_clk]

# --------------------------------------------------------------------------
# Arrivals
# --------------------------------------------------------------------------

proc arrival {pin} {
    return [expr {[get_property $pin arrival_max_rise] * $::to_ps}]
}

set total 0.0
set count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} continue
    set total [expr {$total + $value * $to_ps}]
    incr count
}
if {!$count} { error "no register clock pin has an arrival" }
set mean [expr {$total / $count}]

source flow/port_registers.tcl
set port_cells [port_registers]

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set report [open $::env(REPORT_FILE) w]
puts $report [format "corner %s, mean arrival of %d register clock pins %.1f ps" $::env(WINDOW_CORNER) $count $mean]
set low  {}
set high {}
foreach cell $port_cells {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {![llength $pin]} continue
    set names {}
    foreach pin_clock [get_property $pin clocks] { lappend names [get_name $pin_clock] }
    if {"core_clk" ni $names} continue
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} continue
    set offset [expr {$value * $to_ps - $mean}]
    if {$low eq "" || $offset < [lindex $low 0]} { set low [list $offset [get_full_name $cell]] }
    if {$high eq "" || $offset > [lindex $high 0]} { set high [list $offset [get_full_name $cell]] }
    puts $report [format "%8.1f  %s" $offset [get_full_name $cell]]
}
if {$low eq ""} { error "no port register found" }
puts $report [format "earliest %.1f ps  %s" {*}$low]
puts $report [format "latest   %.1f ps  %s" {*}$high]
puts $report end
close $report
