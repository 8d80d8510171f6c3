# ==========================================================================
# cts_pre.tcl  Clock tree set-up: wire estimate and macro clocks
# ==========================================================================

# The trunk is routed on M5 (19 ohm/um), far below the platform's clock
# estimate of 51 ohm/um, which oversized the tree.
set_wire_rc -clock -layer M5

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
# Clock gate threshold
# --------------------------------------------------------------------------

# The gates move to SLVT before the tree is built, so that the builder
# balances the gated branches with the delays that they will have.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICG.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} continue
    $inst swapMaster [$db findMaster ${stem}SL]
}
