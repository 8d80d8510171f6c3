# ==========================================================================
# cts_pre.tcl  Clock tree set-up: wire estimate and macro clocks
# ==========================================================================

# Clock nets above the leaf stages are routed on M6 and M7 (12 ohm/um),
# far below the platform's clock estimate of 51 ohm/um, which oversized
# the tree.
set_wire_rc -clock -layer M6

# The tree builder puts the macros on a tree of their own and clocks them
# far from the registers. Their clock pins are taken off here and tapped
# onto the register tree by cts_post.tcl.
set ::macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 950 "macro [$inst getName] has no clock"
    }
    lappend ::macro_clocks [list $inst [$net getName]]
    $pin disconnect
}
utl::info FLW 951 "[llength $::macro_clocks] macro clock pins set aside"

# --------------------------------------------------------------------------
# Clock gates taken out for the build
# --------------------------------------------------------------------------

# The builder puts the clock gates on a tree of their own and builds a
# second tree below each gate, so the two add up in series. The gated
# registers are hung on the ungated clock here, the builder balances one
# tree over every register, and cts_post.tcl puts a clone of each gate in
# front of its registers on every leaf.
set block [ord::get_db_block]
set ::gate_of [dict create]
set ::gate_pins [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    if {$clock eq "NULL" || $gated eq "NULL"} {
        utl::error FLW 960 "clock gate [$inst getName] is not connected"
    }
    dict set ::gate_pins [$inst getName] [list [[$inst findITerm ENA] getNet] [[$inst findITerm SE] getNet] [$inst getMaster]]
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![[[$iterm getInst] getMaster] isSequential] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            utl::error FLW 961 "clock gate [$inst getName] drives [$iterm getName /], not a register"
        }
        dict set ::gate_of [$iterm getName /] [$inst getName]
        $iterm disconnect
        $iterm connect $clock
    }
    [$inst findITerm CLK] disconnect
    [$inst findITerm GCLK] disconnect
    odb::dbNet_destroy $gated
    odb::dbInst_destroy $inst
}
utl::info FLW 962 "[dict size $::gate_pins] clock gates taken out, [dict size $::gate_of] registers moved to the ungated clock"
