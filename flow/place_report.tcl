# ==========================================================================
# place_report.tcl  Size, utilization and setup paths after placement
# ==========================================================================

source flow/setup.tcl

# SDC_PREFIX names another flow's constraints, such as a speed grade's
set sdc_prefix constraints/depth_completion
if {[info exists ::env(SDC_PREFIX)]} { set sdc_prefix $::env(SDC_PREFIX) }
read_sdc $sdc_prefix.func.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Cells and area
# --------------------------------------------------------------------------

set cells 0
set taps 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach vt {R L SL} { set vt_count($vt) 0 }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { incr vt_count($vt) }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set free_area [expr {$core_area - $macro_area}]

set report [open $::env(REPORT_FILE) w]
proc line {text} {
    puts $text
    puts $::report $text
}

line [format "core                %.3f x %.3f um, %.0f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
line [format "macros              %.0f um2" $macro_area]
line [format "standard cells      %d, %.0f um2" $cells $cell_area]
line [format "tap cells           %d, %.0f um2" $taps $tap_area]
line [format "utilization         %.1f%% of %.0f um2 free core" [expr {100.0 * ($cell_area + $tap_area) / $free_area}] $free_area]
line [format "Vt mix              RVT %d, LVT %d, SLVT %d (%.1f%% SLVT)" $vt_count(R) $vt_count(L) $vt_count(SL) \
    [expr {100.0 * $vt_count(SL) / $cells}]]

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------

# Setup is set by the slow corner and hold by the fast one, so the worst of
# both scenes is reported.
close $report

puts "setup:"
report_wns -max -digits 1
report_tns -max -digits 1
report_wns -max -digits 1 >> $::env(REPORT_FILE)
report_tns -max -digits 1 >> $::env(REPORT_FILE)
puts "hold:"
report_wns -min -digits 1
report_wns -min -digits 1 >> $::env(REPORT_FILE)

report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $::env(REPORT_FILE)

# --------------------------------------------------------------------------
# Clock crossings
# --------------------------------------------------------------------------

# Every path between the two clocks must fall in the path delay group of
# the crossing bounds. Anything left in a clock group is an unbounded
# crossing.
foreach {from to} {HCLK core_clk core_clk HCLK} {
    puts "crossing $from -> $to outside the bounds:"
    report_checks -path_delay max -from [get_clocks $from] -to [get_clocks $to] -path_group $to \
        -group_path_count 5 -format end
}
