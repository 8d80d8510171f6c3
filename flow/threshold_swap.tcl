# ==========================================================================
# threshold_swap.tcl  Setup repair on a routed database by threshold swaps
# ==========================================================================

# Reads SWAP_INPUT, a routed and filled database, with SWAP_SPEF, its
# extraction from a session of its own (flow/extract_spef.tcl). Every
# core_clk endpoint whose setup slack at SS is under SWAP_SETUP_TARGET ps is
# mended by giving cells on its worst path a faster threshold, RVT or LVT to
# SLVT, in the same drive and footprint. The pins, the place and the wires
# stay as they are, so no routing is needed and only the GDS changes. A swap
# is kept only if the endpoint gains and the hold slack through the cell at
# FF stays at least SWAP_HOLD_MARGIN ps; otherwise it is undone. Cells on a
# clock net and registers are left alone.
#
# Every cell that the swap changes and that SWAP_BASE_MASTERS (the base's
# "instance master" list) holds with its present master counts as one more
# change of the ECO. Cells that the ECO added or already resized cost
# nothing, so they are tried first, and at most SWAP_LIMIT cells of the base
# are swapped. The stage stops with an error when an endpoint stays under
# the target, and writes SWAP_OUTPUT otherwise.
#
# The parasitics are read before the constraints, as in sign-off: the port
# budgets count from the register nearest the mean clock arrival
# (at_mean_arrival), which the constraints pick when they are read. Picked
# on the unextracted tree with three corners loaded, the reference of run
# F19-ECO's closure round had its clock at 267.2 ps at SS, against 296.1 ps
# for sign-off's pick, and the round passed three stream input paths that
# sign-off failed by up to 17.7 ps. With the parasitics read first and the
# slow and fast corners loaded, this script read those paths 2.3 ps better
# than sign-off did, hence the target's margin.

set ::env(ODB_FILE)    $::env(SWAP_INPUT)
set ::env(CORNER_LIST) {slow fast}
source flow/setup.tcl

foreach corner {slow fast} { read_spef -corner $corner $::env(SWAP_SPEF) }
set ::clock_tree_built 1
source constraints/depth_completion.flow.sdc
set_propagated_clock [all_clocks]

set db     [ord::get_db]
set block  [ord::get_db_block]
set target [expr {double($::env(SWAP_SETUP_TARGET))}]
set margin [expr {double($::env(SWAP_HOLD_MARGIN))}]
set limit  $::env(SWAP_LIMIT)

# Base masters
set base_master [dict create]
set handle [open $::env(SWAP_BASE_MASTERS)]
while {[gets $handle line] >= 0} {
    if {[llength $line] != 2} { error "unparsed line in $::env(SWAP_BASE_MASTERS): $line" }
    dict set base_master {*}$line
}
close $handle
if {![dict size $base_master]} { error "no instance in $::env(SWAP_BASE_MASTERS)" }

proc ps {seconds} { return [expr {[sta::time_sta_ui $seconds]}] }

# Worst setup slack at SS of one endpoint pin, and worst hold slack at FF
# through one pin, in ps
# (a register's data pin can end paths of several groups, the scan enable's
# set_max_delay among them)
proc worst_end_to {pin} {
    set worst ""
    foreach end [find_timing_paths -path_delay max -corner slow -to $pin -group_path_count 1] {
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    if {$worst eq ""} { error "no setup path to [get_full_name $pin]" }
    return $worst
}
proc setup_slack {pin} {
    return [ps [[worst_end_to $pin] slack]]
}
proc hold_slack {pin} {
    set ends [find_timing_paths -path_delay min -corner fast -through $pin -group_path_count 1]
    if {![llength $ends]} { return 1e9 }
    return [ps [[lindex $ends 0] slack]]
}

proc faster {master} {
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(R|L)$} $master -> family vt]} { return "" }
    set twin [$::db findMaster ${family}_ASAP7_75t_SL]
    if {$twin eq "NULL"} { return "" }
    return $twin
}

# Cost of a swap: 0 for a cell that the ECO added or already resized
proc swap_cost {inst} {
    set name [$inst getName]
    if {![dict exists $::base_master $name]} { return 0 }
    if {[dict get $::base_master $name] ne [[$inst getMaster] getName]} { return 0 }
    return 1
}

# Cells of the data path of one path end. Its pins run from the endpoint
# back to the startpoint and on through the launching clock, which the walk
# leaves at the first register or port.
proc path_cells {path_end} {
    set cells {}
    set previous ""
    foreach pin [lrange [[$path_end path] pins] 1 end] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} break
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} break
        if {$previous eq $inst} { lappend cells $inst }
        set previous $inst
    }
    return [lsort -unique $cells]
}

proc on_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Worst slack over every path group, in ps
proc worst {delay corner} {
    set worst 1e9
    foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
        set worst [expr {min($worst, [ps [$end slack]])}]
    }
    return $worst
}
set hold_before [worst min fast]
puts [format "threshold_swap: before, worst setup at SS %.1f ps, worst hold at FF %.1f ps" [worst max slow] $hold_before]

set base_swaps 0
set swapped {}
set endpoints [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [sta::time_ui_sta $target]]
puts "threshold_swap: [llength $endpoints] endpoints under $target ps of setup at SS"

# Path ends do not outlive a change of the netlist, so the endpoints are
# kept by name
set endpoint_names {}
foreach end $endpoints { lappend endpoint_names [get_full_name [$end pin]] }

foreach name $endpoint_names {
    set pin [get_pins $name]
    set slack [setup_slack $pin]
    if {$slack >= $target} continue
    puts [format "threshold_swap: %s at %.1f ps" $name $slack]

    # Cheapest first, then by name, so that runs repeat
    set candidates {}
    foreach inst [path_cells [worst_end_to $pin]] {
        set master [$inst getMaster]
        if {[$master isSequential] || [on_clock $inst]} continue
        set twin [faster [$master getName]]
        if {$twin eq ""} continue
        lappend candidates [list [swap_cost $inst] [$inst getName] $inst $twin]
    }
    foreach candidate [lsort -integer -index 0 [lsort -index 1 $candidates]] {
        if {$slack >= $target} break
        lassign $candidate cost inst_name inst twin
        if {$cost && $base_swaps >= $limit} continue
        set old [$inst getMaster]
        $inst swapMaster $twin
        set new_slack [setup_slack $pin]
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output [get_pins [$iterm getName /]] }
        }
        set hold [hold_slack $output]
        if {$new_slack <= $slack || $hold < $margin} {
            $inst swapMaster $old
            puts [format "threshold_swap:   undone %s to %s: setup %.1f ps, hold %.1f ps" \
                $inst_name [$twin getName] $new_slack $hold]
            continue
        }
        puts [format "threshold_swap:   %s %s to %s: setup %.1f to %.1f ps, hold at FF %.1f ps%s" \
            $inst_name [$old getName] [$twin getName] $slack $new_slack $hold [expr {$cost ? ", one more change" : ""}]]
        set slack $new_slack
        incr base_swaps $cost
        lappend swapped $inst_name
    }
}

# Result
set worst_setup [worst max slow]
set worst_hold  [worst min fast]
set misses [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [sta::time_ui_sta $target]]
puts [format "threshold_swap: %d cells swapped, %d of them in the base; worst setup at SS %.1f ps, worst hold at FF %.1f ps" \
    [llength $swapped] $base_swaps $worst_setup $worst_hold]
if {[llength $misses]} {
    foreach end $misses { puts [format "threshold_swap: still under the target: %s at %.1f ps" [get_full_name [$end pin]] [ps [$end slack]]] }
    error "threshold_swap: [llength $misses] endpoints stay under $target ps of setup at SS"
}
if {$worst_hold < min($margin, $hold_before)} {
    error "threshold_swap: hold at FF reads $worst_hold ps, under the margin of $margin ps and under $hold_before ps before"
}

write_db $::env(SWAP_OUTPUT)
