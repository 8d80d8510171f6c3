# ==========================================================================
# hold_clocks.tcl  Clock nets held through a detailed route
# ==========================================================================

# A clock net is marked CLOCK or feeds a clock pin of a register, a clock
# gate or a macro.
proc clock_net {net} {
    if {[$net isSpecial]} { return 0 }
    if {[$net getSigType] eq "CLOCK"} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} { return 1 }
    }
    return 0
}

# The detailed router also moves wires that it was not asked to touch,
# clock trunks among them, and neither FIXED wires nor dont_touch hold
# them. Every clock net that keeps its pins is therefore held for the
# routing as a special net, its shapes copied to special wires, its wire
# and guides set aside, and its instance pins let go. On a small routed
# block, the router stopped at its end with the pins still on the net
# (DRT-0300, then a crash), and at its start with the port let go as
# well. A leaf net that takes a new flop is routed again.
proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set path [odb::new_dbWirePath]
    set step [odb::new_dbWirePathShape]
    set walk [odb::new_dbWirePathItr]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $step]} {
            set shape [odb::dbWirePathShape_shape_get $step]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
    }
    set guides [lmap guide [$net getGuides] {
        list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
            [$guide isConnectedToTerm] [$guide isJumper]
    }]
    set pins [$net getITerms]
    $wire detach
    $net clearGuides
    foreach pin $pins { $pin disconnect }
    $net setSpecial
    return [list $net $wire $swire $pins $guides]
}

proc release_net {entry} {
    lassign $entry net wire swire pins guides
    odb::dbSWire_destroy $swire
    $net clearSpecial
    foreach pin $pins { $pin connect $net }
    $wire attach $net
    # The guides keep their flags: without the mark of a guide that reaches
    # a pin, a later detailed route stops with DRT-0218.
    foreach guide $guides {
        lassign $guide layer via_layer box congested to_term jumper
        set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $copy setIsConnectedToTerm $to_term
        $copy setIsJumper $jumper
    }
}
