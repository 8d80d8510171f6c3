# ==========================================================================
# clip_eco.tcl  Clip revision as a functional ECO on the routed base
# ==========================================================================

set base_dir $::env(ECO_BASE_DIR)
set ::env(ODB_FILE) $base_dir/6_final.odb
set ::env(CORNER_LIST) {slow fast}
source flow/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source constraints/depth_completion.flow.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source flow/hold_clocks.tcl
source flow/held_patches.tcl
source flow/pin_clearance.tcl
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

# Worst setup slack at SS per lane, of the recursion (its registers and
# the state macros' write data) and of the best stage ahead of it
proc eco_worst_slack {patterns} {
    set worst 1e9
    foreach pin [get_pins -quiet $patterns] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc eco_recursion_slack {tag} {
    foreach lane {0 1 2 3} {
        set recursion [eco_worst_slack [list u_lane$lane/result_distance*/D u_lane$lane/result_tag*/D \
            u_lane$lane/u_line_buffer/u_state_*/u_macro/wd_in*]]
        set best [eco_worst_slack [list u_lane$lane/best_state*/D u_lane$lane/best_edge*/D]]
        utl::info FLW 2001 [format "%s: lane %d worst setup slack at SS %.1f ps in the recursion, %.1f ps in the best stage" \
            $tag $lane $recursion $best]
    }
}

proc eco_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

# --------------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------------

# The base's connectivity goes to the netlist comparison, which lists the
# new registers, the cones to copy and the loads to move.
set layout_file $::env(OBJECTS_DIR)/clip_layout.txt
set patch_file  $::env(OBJECTS_DIR)/clip_patch.txt
set file [open $layout_file w]
puts $file "units $dbu"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    puts $file "inst [$inst getName] [$master getName] [join [$inst getLocation]]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        puts $file "pin [[$iterm getMTerm] getName] [$net getName]"
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $file "port [$bterm getName] [string tolower [$bterm getIoType]] [expr {$net eq "NULL" ? "" : [$net getName]}]"
}
close $file

set liberty {}
foreach file [corner_libraries $platform SS] {
    if {![string match *fakeram* $file]} { lappend liberty $file }
}
exec python3 scripts/eco_compare/netlist_diff.py --layout $layout_file --patched $::env(ECO_PATCHED_NETLIST) \
    --liberty {*}$liberty --output $patch_file >@ stdout 2>@ stderr

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Nets whose pins change lose their wires before detailed routing
set touched [dict create]
proc eco_touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 2002 "net $name not found" }
    return $net
}

proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 2003 "instance $name not found" }
    return $inst
}

# Records in file order: nets first, then cells, then pins
set records {}
set file [open $patch_file]
while {[gets $file line] >= 0} { lappend records [split $line " "] }
close $file

set added {}
set flops {}
foreach record $records {
    switch [lindex $record 0] {
        net {
            eco_touch [odb::dbNet_create $block [lindex $record 1]]
        }
        port {
            lassign $record kind port name
            set net [odb::dbNet_create $block $name]
            [$block findBTerm $port] connect $net
            eco_touch $net
        }
    }
}

# New registers become scan flops of the same drive and threshold, as the
# flow's own swap makes them.
foreach record $records {
    switch [lindex $record 0] {
        cell {
            lassign $record kind name master
            lappend added [odb::dbInst_create $block [$db findMaster $master] $name]
        }
        flop {
            lassign $record kind name master clock
            if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
                utl::error FLW 2004 "new register $name is a $master, which has no scan twin"
            }
            set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
            lappend added $inst
            lappend flops [list $inst $clock]
        }
    }
}

set moved_loads {}
foreach record $records {
    switch [lindex $record 0] {
        connect {
            lassign $record kind name pin net
            [[eco_inst $name] findITerm $pin] connect [eco_net $net]
        }
        reconnect {
            lassign $record kind name pin net
            set iterm [[eco_inst $name] findITerm $pin]
            set old [$iterm getNet]
            eco_touch $old
            $iterm disconnect
            $iterm connect [eco_net $net]
            lappend moved_loads [$old getName]
        }
    }
}
utl::info FLW 2005 "[llength $added] cells added, [llength $flops] of them registers, [llength $moved_loads] loads moved"

# Gates left without a load go, and so do the gates that fed only them
set swept 0
proc eco_sweep {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} return
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    foreach input $inputs { eco_touch $input }
    dict unset ::touched [$net getName]
    utl::info FLW 2018 "swept [$driver getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::swept
    foreach input $inputs { eco_sweep $input }
}
foreach name [lsort -unique $moved_loads] { eco_sweep [$block findNet $name] }
utl::info FLW 2006 "$swept dead gates swept"

# --------------------------------------------------------------------------
# Placement plan
# --------------------------------------------------------------------------

# A new cell goes to the mean of the pins that it shares nets with, each
# net weighted by one over its other pins, and again until the new cells
# settle. Clock and scan pins take no part.
set is_added [dict create]
foreach inst $added { dict set is_added [$inst getName] 1 }

proc eco_bterm_xy {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pull on each new cell: {fixed x sum, fixed y sum, fixed weight, {new cell, weight}...}
proc eco_pull {inst fixed_cells} {
    set fixed_x 0.0
    set fixed_y 0.0
    set fixed 0.0
    set movers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        if {[[$iterm getMTerm] getName] in {SI SE}} continue
        set points {}
        set others {}
        foreach bterm [$net getBTerms] { lappend points [eco_bterm_xy $bterm] }
        foreach other [$net getITerms] {
            set owner [[$other getInst] getName]
            if {$owner eq [$inst getName] || [[$other getMTerm] getName] in {SI SE}} continue
            if {![dict exists $::is_added $owner]} {
                lappend points [eco_xy $other]
            } elseif {[dict exists $fixed_cells $owner]} {
                lappend points [dict get $::planned $owner]
            } else {
                lappend others $owner
            }
        }
        set count [expr {[llength $points] + [llength $others]}]
        if {!$count} continue
        set share [expr {1.0 / $count}]
        foreach other $others { lappend movers [list $other $share] }
        foreach point $points {
            lassign $point x y
            set fixed_x [expr {$fixed_x + $share * $x}]
            set fixed_y [expr {$fixed_y + $share * $y}]
            set fixed [expr {$fixed + $share}]
        }
    }
    return [list $fixed_x $fixed_y $fixed $movers]
}

proc eco_plan {fixed_cells} {
    set pull [dict create]
    foreach inst $::added {
        if {[dict exists $fixed_cells [$inst getName]]} continue
        dict set pull [$inst getName] [eco_pull $inst $fixed_cells]
    }
    set core [$::block getCoreArea]
    set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
    dict for {name entry} $pull {
        lassign $entry fixed_x fixed_y fixed
        if {$fixed > 0} {
            dict set ::planned $name [list [expr {$fixed_x / $fixed}] [expr {$fixed_y / $fixed}]]
        } elseif {![dict exists $::planned $name]} {
            dict set ::planned $name $middle
        }
    }
    for {set round 0} {$round < 50} {incr round} {
        set next [dict create]
        dict for {name entry} $pull {
            lassign $entry sum_x sum_y weight movers
            foreach mover $movers {
                lassign $mover other share
                lassign [dict get $::planned $other] x y
                set sum_x [expr {$sum_x + $share * $x}]
                set sum_y [expr {$sum_y + $share * $y}]
                set weight [expr {$weight + $share}]
            }
            if {$weight > 0} {
                dict set next $name [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
            }
        }
        set ::planned [dict merge $::planned $next]
    }
}

set planned [dict create]
eco_plan {}

# --------------------------------------------------------------------------
# Clock leaves and scan chains
# --------------------------------------------------------------------------

# The clock of an existing register: the clock gate that its leaf stage
# was cloned from, or the clock port of an ungated register
proc eco_clock_class {net} {
    global clock_class
    if {[info exists clock_class([$net getName])]} { return $clock_class([$net getName]) }
    set class ""
    set current $net
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$current getBTerms] { set class [$bterm getName] }
        if {$class ne ""} break
        set driver [$current getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            regsub {_leaf[0-9]+$} [$inst getName] "" gate
            set class "gate:$gate"
            break
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
        }
        if {$input eq ""} break
        set current [$input getNet]
    }
    set clock_class([$net getName]) $class
    return $class
}

proc eco_leaf_stage {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set name [[$driver getInst] getName]
    return [expr {[string match clkleaf_buffer* $name] || [regexp {_leaf[0-9]+$} $name]}]
}

proc eco_register_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] findITerm D] ne "NULL"} { incr count }
    }
    return $count
}

# Register name without its bit, and the module path
proc eco_stem {name} {
    regsub {\$.*$} $name "" name
    regsub {\\\[[0-9]+\\\]$} $name "" name
    return $name
}

proc eco_module {name} {
    return [file dirname [string map {\\ ""} $name]]
}

# Path of a scan chain from a net on to the next SI pin or scan_out port,
# through the hold buffers between: {{pin net} ...}
proc eco_scan_path {net depth} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list [list $bterm $net]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return [list [list $iterm $net]] }
    }
    if {$depth > 16} { return {} }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
        set rest [eco_scan_path [[[$iterm getInst] findITerm Y] getNet] [expr {$depth + 1}]]
        if {[llength $rest]} { return [linsert $rest 0 [list $iterm $net]] }
    }
    return {}
}

# Where the chain leaves the functional logic: the last pin on the path
# whose net feeds something else too. A new flop takes that net on its
# SI and drives that pin from its QN, so the hold buffers stay on both
# sides of it.
proc eco_scan_exit {inst} {
    set exit ""
    foreach step [eco_scan_path [[$inst findITerm QN] getNet] 0] {
        lassign $step pin net
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$exit eq "" || $loads > 1} { set exit $step }
    }
    return $exit
}

# Existing flip-flops by clock class
set registers_of [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $is_added [$inst getName]] || [$inst findITerm D] eq "NULL"} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    dict lappend registers_of [eco_clock_class [$clock getNet]] $inst
}

# Each new flop takes the clock leaf of a neighbour on the same clock gate
# or port: a bit of the same register if there is one, else a register of
# the same module, else any, nearest first and on a leaf stage with fewer
# than eight registers, as the tree left them. It is placed beside that
# neighbour and follows it in its scan chain, with its scan enable.
set leaf_limit 8
set fixed_cells [dict create]
# Each new flop and the base flop that it follows, for the scan shift check
set scan_file [open $::env(RESULTS_DIR)/clip_scan.txt w]
foreach entry $flops {
    lassign $entry inst class
    set name [$inst getName]
    if {![dict exists $registers_of $class]} {
        utl::error FLW 2007 "no register of clock $class found for $name"
    }
    lassign [dict get $planned $name] x y
    set best ""
    set best_key {}
    foreach other [dict get $registers_of $class] {
        set leaf [[$other findITerm CLK] getNet]
        if {[eco_leaf_stage $leaf] && [eco_register_loads $leaf] >= $leaf_limit} continue
        if {![string match SDFH* [[$other getMaster] getName]]} continue
        set other_name [$other getName]
        set level [expr {[eco_stem $other_name] eq [eco_stem $name] ? 0 : ([eco_module $other_name] eq [eco_module $name] ? 1 : 2)}]
        lassign [$other getLocation] ox oy
        set key [list $level [expr {abs($ox - $x) + abs($oy - $y)}]]
        if {$best eq "" || [lindex $key 0] < [lindex $best_key 0]
            || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
            set best $other
            set best_key $key
        }
    }
    if {$best eq ""} { utl::error FLW 2008 "no leaf of clock $class has room for $name" }

    set leaf [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    eco_touch $leaf
    dict set planned $name [$best getLocation]
    dict set fixed_cells $name 1

    set exit [eco_scan_exit $best]
    if {$exit eq ""} { utl::error FLW 2010 "scan flop [$best getName] has no chain exit" }
    lassign $exit pin chain_net
    set scan_enable [[$best findITerm SE] getNet]
    [$inst findITerm SI] connect $chain_net
    [$inst findITerm SE] connect $scan_enable
    $pin disconnect
    $pin connect [[$inst findITerm QN] getNet]
    eco_touch $chain_net
    eco_touch $scan_enable

    utl::info FLW 2009 [format "%s on %s (%d registers) and in the chain after %s" \
        $name [$leaf getName] [eco_register_loads $leaf] [$best getName]]
    puts $scan_file "$name [$best getName]"
}
close $scan_file

# The logic between the flops settles again around them
eco_plan $fixed_cells

# --------------------------------------------------------------------------
# Legal placement
# --------------------------------------------------------------------------

set core [$block getCoreArea]
foreach inst $added {
    lassign [dict get $planned [$inst getName]] x y
    set x [expr {int(max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth])))}]
    set y [expr {int(max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight])))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The clock nets' wires, binned for the pin clearance (flow/pin_clearance.tcl)
proc eco_clock_bins {} {
    if {![info exists ::clock_bins]} {
        set names {}
        foreach net [$::block getNets] {
            if {[clock_net $net] && [$net getWire] ne "NULL"} { lappend names [$net getName] }
        }
        set ::clock_bins [clearance_boxes $names [wire_patches $names $::env(OBJECTS_DIR)/clip_clock.def]]
    }
    return $::clock_bins
}

# Only new cells move. Every other cell stays locked through the
# legalization. A new cell whose M2 pins come too close to a clock wire,
# which keeps its place, then moves to a row nearby.
proc eco_legalize {} {
    set locked {}
    set movable {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {![dict exists $::before [$inst getName]] || [dict exists $::is_added [$inst getName]]} {
            if {[string match CORE* [[$inst getMaster] getType]]} { lappend movable $inst }
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    clearance_clear $movable [eco_clock_bins] clip
    check_placement -verbose
}
eco_legalize

set travel 0.0
foreach inst $added {
    lassign [dict get $planned [$inst getName]] x y
    lassign [$inst getLocation] px py
    set travel [expr {max($travel, (abs($px - $x) + abs($py - $y)) / double($dbu))}]
}
utl::info FLW 2012 [format "%d new cells placed, at most %.1f um from their plan" [llength $added] $travel]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/clip_congestion.rpt

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------

# Nets that keep their pins keep the base's extraction. The others have
# no wire in the timer until the figures, so that the hold repair below
# sees the new paths at their shortest and the base's paths as signed
# off. An estimate for every net would move the base's own hold slack by
# the estimate's error on the clock nets, and the repair would follow it.
proc eco_kept_extraction {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::before [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { eco_touch $net }
        }
    }
    set list_file $::env(OBJECTS_DIR)/clip_touched.txt
    set kept_file $::env(OBJECTS_DIR)/clip_kept.spef
    set file [open $list_file w]
    puts $file [join [dict keys $::touched] "\n"]
    close $file
    exec python3 scripts/eco_compare/spef_filter.py $::base_dir/6_final.spef $list_file $kept_file >@ stdout 2>@ stderr
    foreach corner {slow fast} {
        read_spef -corner $corner $kept_file
    }
}

proc eco_figures {tag} {
    eco_recursion_slack $tag
    utl::info FLW 2016 "$tag: [sta::max_slew_violation_count] pin slew misses"
    foreach corner {slow fast} {
        utl::info FLW 2013 [format "%s, %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $tag $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
}

eco_kept_extraction
eco_figures "clip, new nets unwired"

# Slew of the new nets, then hold. The base's paths are repaired without
# margin, so that none of them changes. The new registers take
# hold_margin on top of the clocks' 10 ps of hold uncertainty at their
# clock pins, which gives the paths into them that margin.
set hold_margin 10
set new_ends [lmap entry $flops { get_pins [[lindex $entry 0] getName]/CLK }]
set_clock_uncertainty -hold [expr {10 + $hold_margin}] $new_ends

global_route -start_incremental
repair_design
if {[catch {repair_timing -hold -hold_margin 0 -max_buffer_percent 0.1 -verbose} message]} {
    utl::warn FLW 2014 "hold repair stopped: $message"
}
unset_clock_uncertainty -hold $new_ends
eco_legalize
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/clip_congestion.rpt

# The figures take the global route's estimate for the new nets, which
# the repair above must not see.
eco_kept_extraction
estimate_parasitics -global_routing
foreach corner {slow fast} {
    read_spef -corner $corner $::env(OBJECTS_DIR)/clip_kept.spef
}
eco_figures "clip, new nets on the global route"

set new_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} { incr new_cells }
}
utl::info FLW 2015 "$new_cells cells added in all, $swept removed"

# A trial stops ahead of the detailed routing
if {[info exists ::env(CLIP_ECO_TRIAL)] && $::env(CLIP_ECO_TRIAL)} {
    write_db $::env(RESULTS_DIR)/6_0_eco_trial.odb
    exit
}

# --------------------------------------------------------------------------
# Detailed routing with the clock tree held
# --------------------------------------------------------------------------

source flow/hold_clocks.tcl

# Every signal net is routed again from its guides, as in the closure
# rounds. With only the changed nets and their neighbours routed again, the
# router stopped in its third pass on F17 with DRT-1231 (a scan flop's SI
# pin without an access point), since kept wires of other nets had taken
# the access points that the pin needed.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || ![llength [$net getGuides]]} continue
    if {[clock_net $net] && ![dict exists $touched [$net getName]]} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
set held {}
foreach net [$block getNets] {
    if {![clock_net $net] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
    lappend held [hold_net $net]
}
utl::info FLW 2017 "$rerouted nets to route again, [llength $held] clock nets held"

detailed_route -output_drc $::env(REPORTS_DIR)/clip_route_drc.rpt -droute_end_iter 64 -verbose 1
foreach entry $held { release_net $entry }

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------

write_db $::env(RESULTS_DIR)/6_1_fill.odb
