# ==========================================================================
# port_leaves.tcl  Port registers moved to a near leaf stage of their gate
# ==========================================================================

# The tree builder clusters sinks over up to 50 um, so a register can sit
# far from the leaf stage that the released tree hook puts in front of its
# cluster. On the grade's tree stage built from the core reset repair, the
# scan flop u_lane3/window_prior[8] was 41 um from its clock gate clone, 8
# to 14 um from every other register of that clone, and read +51.6 ps
# against the mean core_clk arrival at SS, over the port register window
# of 50 ps (specification: 5% of the period).
#
# A register on a stream or scan port path (as `make port-window` finds
# them) whose leaf stage is more than port_far um away moves to the nearest
# stage of its own kind (a clone of the same clock gate, with the same
# enable and test enable nets, or a leaf buffer for an ungated register)
# that is at least port_gain um nearer and drives fewer than eight
# registers. Only the clock pin changes: no cell is placed, added or
# removed. The procedure returns the number of registers moved.

set ::port_far  20.0
set ::port_gain 10.0
set ::port_most 8

source flow/port_registers.tcl

proc port_leaf_registers {} {
    set insts [lmap cell [port_registers] {sta::sta_to_db_inst $cell}]
    if {![llength $insts]} { utl::error FLW 990 "no port register found" }
    # In name order, so that a run repeats its moves
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

# Kind of a leaf stage: the enable and test enable nets of a gate clone,
# "buffer" for a leaf buffer, or "" for anything else
proc port_leaf_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[string match clkleaf_buffer* [$inst getName]]} { return buffer }
    if {[string match ICG* $master] && [regexp {_leaf[0-9]+$} [$inst getName]]} {
        return [list [[$inst findITerm ENA] getNet] [[$inst findITerm SE] getNet]]
    }
    return ""
}

proc port_leaf_output {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

proc port_leaf_loads {inst} {
    set count 0
    foreach iterm [[[port_leaf_output $inst] getNet] getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc port_leaf_distance {a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}

proc port_leaf_move {} {
    set block [ord::get_db_block]
    set stages [dict create]
    foreach inst [$block getInsts] {
        set kind [port_leaf_kind $inst]
        if {$kind ne ""} { dict lappend stages $kind $inst }
    }
    set moved 0
    foreach inst [port_leaf_registers] {
        set name [$inst getName]
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        set driver [[$clock getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set stage [$driver getInst]
        set kind [port_leaf_kind $stage]
        if {$kind eq ""} continue
        set far [port_leaf_distance $clock [port_leaf_output $stage]]
        if {$far <= $::port_far} continue
        set best ""
        set best_distance [expr {$far - $::port_gain}]
        foreach other [dict get $stages $kind] {
            if {$other eq $stage || [port_leaf_loads $other] >= $::port_most} continue
            set distance [port_leaf_distance $clock [port_leaf_output $other]]
            if {$distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            utl::info FLW 992 [format "port register %s is %.1f um from its leaf stage %s, with no nearer stage of its kind" \
                $name $far [$stage getName]]
            continue
        }
        $clock disconnect
        $clock connect [[port_leaf_output $best] getNet]
        utl::info FLW 993 [format "port register %s moved from %s (%.1f um) to %s (%.1f um)" \
            $name [$stage getName] $far [$best getName] $best_distance]
        incr moved
    }
    return $moved
}
