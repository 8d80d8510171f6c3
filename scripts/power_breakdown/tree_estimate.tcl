# ==========================================================================
# tree_estimate.tcl  Clock power of a tree-stage database
# ==========================================================================

# Clock activity alone: the data inputs are held still, so the figures are
# those of the clock network and of the register clock pins, at SS on the
# placement estimate. With CLUSTER_SIZE set, every cluster driver of the
# builder (clkbuf_leaf*) in BUFx24 or BUFx16f is first moved to that size,
# as a what-if on the same tree.
set ::env(CORNER_LIST) {slow}
source flow/setup.tcl
set ::clock_tree_built 1
source constraints/depth_completion.flow.sdc
set_propagated_clock [all_clocks]

set db    [ord::get_db]
set block [ord::get_db_block]

proc tree_figures {tag} {
    sta::redirect_string_begin
    report_power
    set text [sta::redirect_string_end]
    foreach group {Sequential Clock} {
        if {![regexp "$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
            puts "FAIL  no $group line in the power report"
            exit 1
        }
        set figure($group) [list $internal $switching $total]
    }
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins -clock core_clk] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    lassign $figure(Clock) internal switching total
    puts [format "%s: clock network %.2f mW (internal %.2f, switching %.2f), register clock pins %.2f mW, core_clk arrivals %.1f to %.1f ps" \
        $tag [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
        [expr {[lindex $figure(Sequential) 2] * 1e3}] [lindex $arrivals 0] [lindex $arrivals end]]
}

estimate_parasitics -placement
set_power_activity -input -activity 0.0
tree_figures "as built"

if {[info exists ::env(CLUSTER_SIZE)] && $::env(CLUSTER_SIZE) ne ""} {
    set target [$db findMaster $::env(CLUSTER_SIZE)_ASAP7_75t_SL]
    if {$target eq "NULL"} {
        puts "FAIL  no SLVT master $::env(CLUSTER_SIZE)"
        exit 1
    }
    set resized 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf* [$inst getName]]} continue
        if {![regexp {^BUFx(24|16f)_ASAP7_75t_SL$} [[$inst getMaster] getName]]} continue
        $inst swapMaster $target
        incr resized
    }
    estimate_parasitics -placement
    tree_figures "$resized cluster drivers in $::env(CLUSTER_SIZE)"
}
