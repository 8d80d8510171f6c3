# ==========================================================================
# scan_stitch.tcl  Stitch scan chains by placed location
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Clock domain of each scan flop
# --------------------------------------------------------------------------

# Walks from a clock pin back through clock gates and single-input cells
# to the clock port.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
            continue
        }
        set inputs {}
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} { lappend inputs $candidate }
        }
        if {[llength $inputs] != 1} { return "" }
        set iterm [lindex $inputs 0]
    }
    return ""
}

set flops(core_clk) {}
set flops(HCLK)     {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {![info exists flops($source)]} {
        utl::error FLW 940 "scan flop [$inst getName] is clocked from '$source'"
    }
    lappend flops($source) $inst
}

# --------------------------------------------------------------------------
# Order and split
# --------------------------------------------------------------------------

# Flops are taken in bands of 8 um, left to right and right to left in
# turn, and each domain is cut into equal runs of that order.
set band [expr {8.0 * $dbu}]
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along [$inst getName] $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $entry 3]
    }
    return $ordered
}

# Chains 0 to 14 take core_clk and chain 15 takes HCLK, as the test
# interface constraints expect.
set chains {}
set core_order [serpentine $flops(core_clk) $band]
set core_count [llength $core_order]
for {set chain 0} {$chain < 15} {incr chain} {
    set first [expr {$chain * $core_count / 15}]
    set last  [expr {($chain + 1) * $core_count / 15 - 1}]
    lappend chains [lrange $core_order $first $last]
}
lappend chains [serpentine $flops(HCLK) $band]

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------

proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

set index 0
foreach chain $chains {
    if {![llength $chain]} {
        utl::error FLW 941 "scan chain $index is empty"
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net $block [$inst findITerm QN]]
    }

    # The RTL ties scan_out low; the tie cell goes with its old net.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[string match TIE* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $driver
            }
        }
        if {![llength [$old getITerms]]} { odb::dbNet_destroy $old }
    }
    $scan_out connect $net

    utl::info FLW 942 "scan chain $index: [llength $chain] flops"
    incr index
}
