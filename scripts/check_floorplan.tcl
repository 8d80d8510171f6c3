# ==========================================================================
# check_floorplan.tcl  Floorplan, pin, layer and scan chain targets
# ==========================================================================

set failures 0
proc report {name ok detail} {
    puts [format "%-4s  %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

proc stop {message} {
    puts "FAIL  $message"
    exit 1
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

set target_utilization 52.0
set utilization_margin 2.0

# The 52% holds for the final layout. A placed database has no clock tree,
# hold buffers or late repair yet (11,312 um2 of cells and taps after
# global placement in F13, 13,394 um2 routed in F12), so at placement only
# the upper bound applies. UTILIZATION_LIMIT moves that bound for a speed
# grade, whose faster clock takes more repair on the same outline.
set utilization_limit [expr {$target_utilization + $utilization_margin}]
if {[info exists ::env(UTILIZATION_LIMIT)]} { set utilization_limit $::env(UTILIZATION_LIMIT) }
if {![string is double -strict $utilization_limit] || $utilization_limit < $target_utilization} {
    stop "UTILIZATION_LIMIT '$utilization_limit' is not a percentage of at least $target_utilization"
}
set utilization_stage final
if {[info exists ::env(UTILIZATION_STAGE)]} { set utilization_stage $::env(UTILIZATION_STAGE) }
if {$utilization_stage ni {final placed}} { stop "UTILIZATION_STAGE '$utilization_stage' is neither final nor placed" }

set configs {flow/config.mk flow/floorplan.mk flow/place.mk flow/cts.mk}
if {![info exists ::env(ODB_FILE)]} { stop "ODB_FILE is not set" }
foreach file [list $::env(ODB_FILE) {*}$configs] {
    if {![file exists $file]} { stop "$file not found" }
}

# Settings are read from the flow configuration as written there
set text ""
foreach file $configs {
    set handle [open $file]
    append text [read $handle]
    close $handle
}
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)\\s*$" $text -> value]} {
        stop "$name not found in the flow settings"
    }
    set setting($name) $value
}
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {![string is double -strict $setting($name)]} { stop "$name = '$setting($name)' is not a number" }
}

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "no block in $::env(ODB_FILE)" }
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

proc um {value} { return [expr {$value / double($::dbu)}] }

# --------------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area  [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area  0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
}
if {![llength $macros] || $core_area <= $macro_area} { stop "no macros or no free core area" }
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set lowest_utilization [expr {$target_utilization - $utilization_margin}]
if {$utilization_stage eq "final"} {
    report "utilization" [expr {$utilization >= $lowest_utilization && $utilization <= $utilization_limit}] \
        [format "%.1f%% (cells and taps %.0f um2, free core %.0f um2, target %.0f, %.0f to %.0f)" \
            $utilization $cell_area [expr {$core_area - $macro_area}] $target_utilization \
            $lowest_utilization $utilization_limit]
} else {
    report "utilization, placed" [expr {$utilization <= $utilization_limit}] \
        [format "%.1f%% (cells and taps %.0f um2, free core %.0f um2, at most %.0f before the tree)" \
            $utilization $cell_area [expr {$core_area - $macro_area}] $utilization_limit]
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set bad_orient {}
set outside {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} { lappend bad_orient "[$inst getName] [$inst getOrient]" }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
report "macro orientation" [expr {![llength $bad_orient]}] \
    [expr {[llength $bad_orient] ? [join $bad_orient ", "] : "[llength $macros] macros, all R0 or MY"}]
report "macros inside core" [expr {![llength $outside]}] \
    [expr {[llength $outside] ? [join $outside ", "] : "[llength $macros] macros"}]

# The halo is the band around each macro that the tap cell step cut out of
# the rows, so no row may reach into it.
set halo_x [expr {round($setting(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($setting(MACRO_ROWS_HALO_Y) * $dbu)}]
set intrusions {}
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo_x}]
    set y1 [expr {[$box yMin] - $halo_y}]
    set x2 [expr {[$box xMax] + $halo_x}]
    set y2 [expr {[$box yMax] + $halo_y}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x2 && [$r xMax] > $x1 && [$r yMin] < $y2 && [$r yMax] > $y1} {
            lappend intrusions "[$row getName] at [$inst getName]"
            break
        }
    }
}
report "macro halos" [expr {$halo_x > 0 && $halo_y > 0 && ![llength $intrusions]}] \
    [format "%s x %s um keep-out%s" $setting(MACRO_ROWS_HALO_X) $setting(MACRO_ROWS_HALO_Y) \
        [expr {[llength $intrusions] ? ", rows inside: [join [lrange $intrusions 0 4] {, }]" : ""}]]

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

set die [$block getDieArea]
set misplaced {}
set unplaced {}
set count 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[string match s_axis* $name]} {
        set side west
        set layer M4
    } elseif {[string match m_axis* $name]} {
        set side east
        set layer M4
    } else {
        set side north
        set layer M5
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend unplaced $name
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set where ""
            if {[$box xMin] == [$die xMin]} { set where west }
            if {[$box xMax] == [$die xMax]} { set where east }
            if {[$box yMax] == [$die yMax]} { set where north }
            if {[$box yMin] == [$die yMin]} { set where south }
            set on [[$box getTechLayer] getName]
            if {$where ne $side || $on ne $layer} { lappend misplaced "$name ($where $on)" }
        }
    }
    incr count
}
report "pin sides" [expr {![llength $misplaced] && ![llength $unplaced]}] \
    [expr {[llength $misplaced] || [llength $unplaced] ? "wrong: [lrange $misplaced 0 4] unplaced: [lrange $unplaced 0 4]" : "$count ports: s_axis west M4, m_axis east M4, others north M5"}]

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

set top_signal [$tech findLayer $setting(MAX_ROUTING_LAYER)]
set bottom_signal [$tech findLayer $setting(MIN_ROUTING_LAYER)]
if {$top_signal eq "NULL" || $bottom_signal eq "NULL"} { stop "routing layers $setting(MIN_ROUTING_LAYER)-$setting(MAX_ROUTING_LAYER) unknown" }
set top_level [$top_signal getRoutingLevel]

# Routed signal wires are judged against M7 by the sign-off routing check,
# so only the router's setting and special wires are read here.
set high {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [$net getName]
                break
            }
        }
    }
}
report "signal layers" [expr {$setting(MAX_ROUTING_LAYER) eq "M7" && $setting(MIN_ROUTING_LAYER) in {M1 M2} && ![llength $high]}] \
    [format "%s-%s set%s" $setting(MIN_ROUTING_LAYER) $setting(MAX_ROUTING_LAYER) \
        [expr {[llength $high] ? ", above M7: [lrange $high 0 4]" : ", no special signal wire above M7"}]]

# --------------------------------------------------------------------------
# Threshold mix
# --------------------------------------------------------------------------

set slvt_limit 35.0
set counted 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    incr counted
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
if {!$counted} { stop "no standard cells counted" }
set slvt_share [expr {100.0 * $slvt / $counted}]
report "SLVT share" [expr {$slvt_share <= $slvt_limit}] \
    [format "%.1f%% (%d of %d cells, limit %.0f%%)" $slvt_share $slvt $counted $slvt_limit]

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# Cells with a single signal input and output are passed through, so the
# trace follows buffers that repair put on a chain.
proc pass_through {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
        if {[$iterm isOutputSignal]} { lappend outputs $iterm }
    }
    if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![[$inst getMaster] isSequential]} {
        return [lindex $outputs 0]
    }
    return ""
}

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
        set output [pass_through $inst]
        if {$output eq ""} { return "" }
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} { set iterm $candidate }
        }
    }
    return ""
}

# Scan inputs and scan output ports reached from a net, through pass-through cells
proc scan_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend sinks $bterm }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend sinks $iterm
                continue
            }
            set output [pass_through [$iterm getInst]]
            if {$output ne "" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
    return $sinks
}

# Synchronizer flops are kept out of the chains. The synthesized netlist
# keeps one module per instance named after the instance path, as the scan
# swap reads it. It is NETLIST_FILE where that is set, else the one beside
# the database, else that of the configuration's synthesis folder beside the
# database's folder (1ghz for the grade's variants, lp for the derivative's,
# base for the base's closure rounds and the revision's ECO on the base).
set odb_folder [file dirname [file normalize $::env(ODB_FILE)]]
set netlist_file [file join $odb_folder 1_2_yosys.v]
if {![file exists $netlist_file]} {
    set variant [file tail $odb_folder]
    set synthesis base
    if {[string match 1ghz* $variant]} { set synthesis 1ghz }
    if {[string match lp* $variant]} { set synthesis lp }
    set netlist_file [file join [file dirname $odb_folder] $synthesis 1_2_yosys.v]
}
if {[info exists ::env(NETLIST_FILE)]} { set netlist_file $::env(NETLIST_FILE) }
if {![file exists $netlist_file]} { stop "synthesized netlist $netlist_file not found" }
set synchronizers {}
set handle [open $netlist_file]
while {[gets $handle line] >= 0} {
    if {[regexp {^module \\(sync_cell|reset_sync)\$[^.]+\.(\S+)} $line -> kind path]} {
        lappend synchronizers "[string map {. /} $path]/*"
    }
}
close $handle
if {![llength $synchronizers]} { stop "no synchronizer module found in $netlist_file" }

proc is_synchronizer {name} {
    foreach pattern $::synchronizers {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Sequential standard cells are those with a CLK pin. Clock gates (ICG)
# take scan_en on their own test enable and are not chain members.
set functional_flops {}
set synchronizer_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[$master findMTerm CLK] eq "NULL"} continue
    if {[is_synchronizer [$inst getName]]} {
        incr synchronizer_flops
    } else {
        lappend functional_flops $inst
    }
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}

set stitched 0
for {set index 0} {$index < 16} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port ne "NULL" && [$port getNet] ne "NULL" && [llength [scan_sinks [$port getNet]]]} { incr stitched }
}

if {!$stitched} {
    report "scan chains" 1 "not stitched yet, $scan_flops scan flops"
} else {
    set problems {}
    set lengths {}
    set visited 0
    set on_chain [dict create]
    for {set index 0} {$index < 16} {incr index} {
        set port [$block findBTerm "scan_in\[$index\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend problems "scan_in\[$index\] open"
            continue
        }
        set net [$port getNet]
        set domains {}
        set length 0
        set ended ""
        while {$length <= $scan_flops} {
            set sinks [scan_sinks $net]
            set inputs {}
            set ports {}
            foreach sink $sinks {
                if {[string match *BTerm* $sink]} {
                    lappend ports [$sink getName]
                } else {
                    lappend inputs $sink
                }
            }
            if {[llength $inputs] == 1 && ![llength $ports]} {
                set flop [[lindex $inputs 0] getInst]
                dict set on_chain [$flop getName] 1
                dict set domains [clock_source [$flop findITerm CLK]] 1
                incr length
                set net [[$flop findITerm QN] getNet]
                if {$net eq "NULL"} { set ended "open after [$flop getName]"; break }
                continue
            }
            if {![llength $inputs] && $ports eq [list "scan_out\[$index\]"]} { set ended ok; break }
            set ended "branches to [llength $inputs] scan inputs and ports {$ports}"
            break
        }
        incr visited $length
        lappend lengths $length
        if {$ended ne "ok"} { lappend problems "chain $index $ended" }
        if {[dict size $domains] != 1 || [lindex [dict keys $domains] 0] eq ""} {
            lappend problems "chain $index clocks: [dict keys $domains]"
        }
    }
    report "scan chains" [expr {![llength $problems] && $visited == $scan_flops}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "16 chains, one clock each, lengths $lengths, $visited of $scan_flops scan flops"}]
}

# Full scan: every sequential cell outside the reset and clock-crossing
# synchronizers is a scan flop, and once the chains are stitched, one that
# a chain passes through.
set off_chain {}
foreach inst $functional_flops {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        lappend off_chain "$name ([[$inst getMaster] getName])"
    } elseif {$stitched && ![dict exists $on_chain $name]} {
        lappend off_chain "$name (on no chain)"
    }
}
report "full scan" [expr {![llength $off_chain]}] \
    [expr {[llength $off_chain] ? "[llength $off_chain] of [llength $functional_flops] functional flops outside the chains: [join [lrange $off_chain 0 5] {; }]" : "[llength $functional_flops] functional flops, all scan flops[expr {$stitched ? { on a chain} : {, chains not stitched yet}}]; $synchronizer_flops synchronizer flops kept out"}]

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
