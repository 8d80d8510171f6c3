# ==========================================================================
# cts_post.tcl  Macro clock taps, port budgets and timing repair
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Clock cell threshold
# --------------------------------------------------------------------------

# An RVT tree from the north pin to a quadrant takes about 440 ps at SS,
# over the 350 ps insertion cap, so every tree buffer, inverter and clock
# gate moves to its SLVT twin of the same footprint.
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set tree_cell 0
    foreach pattern {clkbuf* clkload* delaybuf*} {
        if {[string match $pattern $name]} { set tree_cell 1 }
    }
    if {!$tree_cell && ![string match ICG* $master]} continue
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL"} {
        utl::error FLW 956 "no SLVT twin of $master"
    }
    $inst swapMaster $twin
    incr swapped
}
utl::info FLW 957 "$swapped clock cells moved to SLVT"
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Macro clock taps
# --------------------------------------------------------------------------

# Each macro is hung on the leaf net of its own clock branch whose driver
# arrives nearest to 40 ps before the mean register clock arrival, so the
# macro read data leaves early and its inputs keep their hold margin.
set tap_lead 40.0

proc buffer_output {inst} {
    set inputs 0
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$inputs == 1 && ![[$inst getMaster] isSequential]} { return $output }
    return ""
}

# Nets below a clock net through buffers and inverters only
proc branch_nets {net} {
    set nets [list $net]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set output [buffer_output [$iterm getInst]]
            if {$output eq "" || [$output getNet] eq "NULL"} continue
            lappend nets [$output getNet]
            lappend pending [$output getNet]
        }
    }
    return $nets
}

proc rise_arrival {iterm} {
    return [get_property [get_pins [$iterm getName /]] arrival_max_rise]
}

set latencies {}
foreach pin [sta::all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > 0} { lappend latencies $arrival }
}
if {![llength $latencies]} {
    utl::error FLW 952 "no register clock arrivals after the tree"
}
set mean_latency [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]
set target [expr {$mean_latency - $tap_lead}]
utl::info FLW 953 [format "mean register clock arrival %.1f ps, macro tap target %.1f ps" $mean_latency $target]

foreach entry $::macro_clocks {
    lassign $entry inst root_name
    set root [$block findNet $root_name]
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set best ""
    set best_cost 1e30
    foreach net [branch_nets $root] {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
        set cost [expr {abs([rise_arrival $driver] - $target) + 0.5 * $distance}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        utl::error FLW 954 "no clock net found for [$inst getName]"
    }
    [$inst findITerm clk] connect $best
    utl::info FLW 955 "[$inst getName] clock tapped on [$best getName]"
}
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Port budgets against the built tree
# --------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(BLOCK_SDC_FILE)

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
