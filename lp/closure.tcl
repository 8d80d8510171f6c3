# ==========================================================================
# closure.tcl  Timing closure ECO on the routed database
# ==========================================================================

# Run by `make closure`, one round a flow variant (closure1, closure2,
# closure). A round reads the previous round's routed database with the
# flow's extraction of it, mends what that extraction shows (clock-pin
# slew, the tails of the register clock arrivals, pin slew, setup and
# hold), places and routes only what changed, and writes 6_1_fill.odb of
# its variant. The flow's final report and GDS steps then run on it.

set base_dir $::env(CLOSURE_BASE_DIR)
set ::env(ODB_FILE) $base_dir/6_final.odb
set ::env(CORNER_LIST) {slow fast typical}
source flow/setup.tcl
source flow/hold_clocks.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source constraints/depth_completion.flow.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# The extraction's rules have one corner, so one file serves all three,
# read once for each corner. Read once without a corner, it left the fast
# corner 12.7 ps early at F14's latest clock pin (260.1 against the clock
# report's 272.8 ps) and its hold slack at 4.1 against sign-off's 4.4 ps.
# Read per corner, both agree to 0.1 ps.
foreach corner {slow fast typical} {
    read_spef -corner $corner $base_dir/6_final.spef
}

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

# Register clock pins of core_clk with their late rising arrival at SS
# (the latest over the corners) and at FF, as the clock report reads them
# in one corner each: {pin SS FF}
proc closure_arrivals {} {
    set entries {}
    foreach pin $::closure_sinks {
        set slow [get_property $pin arrival_max_rise]
        sta::redirect_string_begin
        report_arrival -scene fast $pin
        set text [sta::redirect_string_end]
        if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> fast]} {
            utl::error FLW 1014 "no FF arrival read at [get_full_name $pin]: $text"
        }
        if {![string is double -strict $slow]} continue
        lappend entries [list $pin $slow $fast]
    }
    return $entries
}

# Range of one column of the arrivals: {first last}
proc closure_range {arrivals column} {
    set values [lsort -real [lmap entry $arrivals {lindex $entry $column}]]
    return [list [lindex $values 0] [lindex $values end]]
}

proc closure_figures {tag} {
    foreach corner {slow fast typical} {
        set setup [sta::worst_slack -max -corner $corner]
        set hold  [sta::worst_slack -min -corner $corner]
        utl::info FLW 1001 [format "%s, %s: worst setup slack %.1f ps, worst hold slack %.1f ps" \
            $tag $corner $setup $hold]
    }
    set arrivals [closure_arrivals]
    lassign [closure_range $arrivals 1] slow_first slow_last
    lassign [closure_range $arrivals 2] fast_first fast_last
    utl::info FLW 1002 [format "%s: %d pin slew misses; core_clk arrival %.1f to %.1f ps (%.1f ps) at SS, %.1f to %.1f ps (%.1f ps) at FF" \
        $tag [sta::max_slew_violation_count] $slow_first $slow_last [expr {$slow_last - $slow_first}] \
        $fast_first $fast_last [expr {$fast_last - $fast_first}]]
}

# Register clock pins of core_clk and the macro clock pins, which the
# clock report holds to the same window
set closure_sinks {}
foreach pin [sta::all_registers -clock_pins -clock core_clk] {
    lappend closure_sinks $pin
}
if {[llength $closure_sinks] < 10000} {
    utl::error FLW 1003 "only [llength $closure_sinks] core_clk register clock pins found"
}
set macro_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend closure_sinks [get_pins [$inst getName]/clk]
    incr macro_pins
}
if {$macro_pins != 12} {
    utl::error FLW 1016 "$macro_pins macro clock pins found, not 12"
}

closure_figures "before the ECO"

# Masters before the ECO, to find the cells that it adds or resizes
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# --------------------------------------------------------------------------
# Clock moves and hold margin
# --------------------------------------------------------------------------

# CLOSURE_CLOCK_MOVES = threshold limits the clock moves to threshold swaps,
# which keep every pin and wire, so that the extraction stays exact for
# them; the last round runs so. With none, the tree is frozen: no clock
# cell changes and every clock net keeps its wires through the route, as
# the second revision's repair round needs. CLOSURE_HOLD_MARGIN sets the
# hold repair's margin in ps.
set clock_moves all
if {[info exists ::env(CLOSURE_CLOCK_MOVES)]} { set clock_moves $::env(CLOSURE_CLOCK_MOVES) }
if {$clock_moves ni {all threshold none}} { utl::error FLW 1017 "CLOSURE_CLOCK_MOVES '$clock_moves' is not all, threshold or none" }
set hold_margin 5
if {[info exists ::env(CLOSURE_HOLD_MARGIN)]} { set hold_margin $::env(CLOSURE_HOLD_MARGIN) }
utl::info FLW 1018 "clock moves: $clock_moves, hold margin $hold_margin ps"

# --------------------------------------------------------------------------
# Clock-pin slew
# --------------------------------------------------------------------------

# Sign-off holds clock pins to 60 ps at the typical corner. The driver of
# each clock net that reaches 55 ps there moves one size up.
set clock_slew_target 55.0
set typical [sta::find_scenes typical]
set size_ladder {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6 ICGx8 BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}

proc closure_typical_slew {pin} {
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set value [$vertex slew_scenes_string $edge $::typical max 0 3]
            if {[string is double -strict $value] && $value > $worst} { set worst $value }
        }
    }
    return $worst
}

# One size up in the same threshold, or "" at the top of the ladder
proc closure_upsize {master} {
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R)$} $master -> family vt]} { return "" }
    set index [lsearch $::size_ladder $family]
    if {$index < 0} { return "" }
    set next [lindex $::size_ladder [expr {$index + 1}]]
    if {$next eq "" || [string range $next 0 2] ne [string range $family 0 2]} { return "" }
    set twin [$::db findMaster ${next}_ASAP7_75t_$vt]
    return [expr {$twin eq "NULL" ? "" : $twin}]
}

set upsize_pins $closure_sinks
if {$clock_moves eq "none"} { set upsize_pins {} }
set resized 0
foreach pin $upsize_pins {
    if {[get_property $pin slew_max] < $clock_slew_target * 1.2} continue
    if {[closure_typical_slew $pin] < $clock_slew_target} continue
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set twin [closure_upsize [[$inst getMaster] getName]]
    if {$twin eq ""} {
        utl::warn FLW 1004 "clock driver [$inst getName] has no larger size"
        continue
    }
    utl::info FLW 1005 [format "clock pin %s at %.1f ps: %s to %s" [get_full_name $pin] \
        [closure_typical_slew $pin] [$inst getName] [$twin getName]]
    $inst swapMaster $twin
    incr resized
}
utl::info FLW 1006 "$resized clock drivers upsized for clock-pin slew"

# --------------------------------------------------------------------------
# Clock arrival tails
# --------------------------------------------------------------------------

# The leaf stages were balanced on estimated wires. With the extraction,
# the stages behind the latest register clock pins move one threshold
# step faster, or one size up once in SLVT. Those behind the earliest move
# one step slower, or get a delay buffer at their clock input once in RVT.
# A few pins move at a time, until the spread and the latest arrival are
# inside the targets or no stage at a tail can move.

set tail_band        2.0
set skew_target      70.0
set insertion_target 335.0
set tail_rounds      40
if {$clock_moves eq "none"} { set tail_rounds 0 }
set delay_cell       BUFx2_ASAP7_75t_R

proc closure_stage_of {pin} {
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} { return "" }
    set inst [$::block findInst [get_full_name [get_cells -of_objects $driver]]]
    set name [$inst getName]
    if {[string match clkleaf_buffer* $name] || [string match clktap_* $name]
        || [regexp {_leaf[0-9]+$} $name]} { return $inst }
    return ""
}

proc closure_stage_input {inst} {
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    return $input
}

proc closure_faster {inst} {
    set master [[$inst getMaster] getName]
    regexp {^([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R)$} $master -> family vt
    if {$vt eq "R"} { return [$::db findMaster ${family}_ASAP7_75t_L] }
    if {$vt eq "L"} { return [$::db findMaster ${family}_ASAP7_75t_SL] }
    if {$::clock_moves ne "all"} { return "NULL" }
    set twin [closure_upsize $master]
    return [expr {$twin eq "" ? "NULL" : $twin}]
}

proc closure_slower {inst} {
    set master [[$inst getMaster] getName]
    regexp {^([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R)$} $master -> family vt
    if {$vt eq "SL"} { return [$::db findMaster ${family}_ASAP7_75t_L] }
    if {$vt eq "L"} { return [$::db findMaster ${family}_ASAP7_75t_R] }
    return "NULL"
}

# A late stage that is already the largest SLVT size moves its clock input,
# once a run, to a leaf net within retap_reach whose estimated arrival at
# SS brings its registers nearest the median arrival, if that is at least
# retap_gain earlier than its own input's. A net takes at most two such stages,
# since the extraction does not see the load that they add.
set retap_reach 20.0
set retap_gain  8.0
set retap_adds  2
set retap_wire  0.5

proc closure_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Nets that feed leaf stages, and where their pins are
set leaf_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {!([string match clkleaf_buffer* $name] || [regexp {_leaf[0-9]+$} $name])} continue
    set net [[closure_stage_input $inst] getNet]
    if {$net ne "NULL"} { dict set leaf_nets [$net getName] $net }
}

proc closure_pin_arrival {iterm} {
    set value [get_property [get_pins [$iterm getName /]] arrival_max_rise]
    return [expr {[string is double -strict $value] ? $value : ""}]
}

# The arrival that a stage input would see on a net: the arrival at the
# net's pin nearest to it, from the extraction, plus retap_wire per um of
# new branch. F13's first round took the driver's arrival instead, and
# stages moved 107 to 150 um from the driver came out 50 ps late.
proc closure_retap {inst pin_arrival median} {
    global retapped_stages retap_count
    if {[info exists retapped_stages([$inst getName])]} { return 0 }
    set input [closure_stage_input $inst]
    set own [$input getNet]
    set own_arrival [closure_pin_arrival $input]
    if {$own_arrival eq ""} { return 0 }
    set desired [expr {$own_arrival - ($pin_arrival - $median)}]
    lassign [closure_xy $input] x y
    set best ""
    set best_cost 1e9
    set best_arrival 0
    dict for {name net} $::leaf_nets {
        if {$net eq $own} continue
        if {[info exists retap_count($name)] && $retap_count($name) >= $::retap_adds} continue
        set nearest ""
        set distance 1e9
        foreach iterm [$net getITerms] {
            lassign [closure_xy $iterm] px py
            set d [expr {abs($px - $x) + abs($py - $y)}]
            if {$d < $distance} {
                set distance $d
                set nearest $iterm
            }
        }
        if {$distance > $::retap_reach} continue
        set arrival [closure_pin_arrival $nearest]
        if {$arrival eq ""} continue
        set arrival [expr {$arrival + $::retap_wire * $distance}]
        if {$arrival > $own_arrival - $::retap_gain} continue
        set cost [expr {abs($arrival - $desired)}]
        if {$cost >= $best_cost} continue
        set best $net
        set best_cost $cost
        set best_arrival $arrival
    }
    if {$best eq ""} { return 0 }
    $input disconnect
    $input connect $best
    set retapped_stages([$inst getName]) 1
    incr retap_count([$best getName])
    utl::info FLW 1015 [format "%s moved from %s (%.1f ps at its input) to %s (%.1f ps estimated)" \
        [$inst getName] [$own getName] $own_arrival [$best getName] $best_arrival]
    return 1
}

set stuck [dict create]
set delayed 0
set retapped 0
for {set round 1} {$round <= $tail_rounds} {incr round} {
    set arrivals [closure_arrivals]
    lassign [closure_range $arrivals 1] slow_first slow_last
    lassign [closure_range $arrivals 2] fast_first fast_last
    set slow_spread [expr {$slow_last - $slow_first}]
    set fast_spread [expr {$fast_last - $fast_first}]
    set slow_late [expr {$slow_spread > $skew_target || $slow_last > $insertion_target}]
    set fast_late [expr {$fast_spread > $skew_target}]
    if {!$slow_late && !$fast_late} break

    set slow_of [dict create]
    foreach entry $arrivals { dict set slow_of [lindex $entry 0] [lindex $entry 1] }
    set median [lindex [lsort -real [dict values $slow_of]] [expr {[dict size $slow_of] / 2}]]

    # Pins at the tails, at SS and at FF
    set late_pins {}
    set early_pins {}
    foreach entry $arrivals {
        lassign $entry pin slow fast
        if {($slow_late && $slow >= $slow_last - $tail_band) || ($fast_late && $fast >= $fast_last - $tail_band)} {
            lappend late_pins $pin
        } elseif {($slow_spread > $skew_target && $slow <= $slow_first + $tail_band)
                  || ($fast_spread > $skew_target && $fast <= $fast_first + $tail_band)} {
            lappend early_pins $pin
        }
    }

    set moves 0
    set done {}
    foreach pin $late_pins {
        set inst [closure_stage_of $pin]
        if {$inst eq "" || [dict exists $stuck [$inst getName]] || [$inst getName] in $done} continue
        lappend done [$inst getName]
        set twin [closure_faster $inst]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
            incr moves
        } elseif {$clock_moves eq "all" && [closure_retap $inst [dict get $slow_of $pin] $median]} {
            incr moves
            incr retapped
        } else {
            dict set stuck [$inst getName] 1
        }
    }
    foreach pin $early_pins {
        set inst [closure_stage_of $pin]
        if {$inst eq "" || [dict exists $stuck [$inst getName]] || [$inst getName] in $done} continue
        lappend done [$inst getName]
        set twin [closure_slower $inst]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
        } elseif {$clock_moves ne "all"} {
            dict set stuck [$inst getName] 1
            continue
        } else {
            # Already in RVT: one delay buffer ahead of the stage
            set input [closure_stage_input $inst]
            set name [string map {/ _} [$inst getName]]
            lassign [$input getAvgXY] found x y
            insert_buffer -load_pins [list [$input getName /]] -buffer_cell $delay_cell \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clkdelay_$name -net_name clkdelay_net_$name
            dict set stuck [$inst getName] 1
            incr delayed
        }
        incr moves
    }
    utl::info FLW 1007 [format "tail round %d: %.1f to %.1f ps (%.1f ps) at SS, %.1f to %.1f ps (%.1f ps) at FF, %d stages moved" \
        $round $slow_first $slow_last $slow_spread $fast_first $fast_last $fast_spread $moves]
    if {$moves == 0} break
}
utl::info FLW 1011 "$delayed delay buffers ahead of early leaf stages, $retapped late stages moved to earlier leaf nets"

closure_figures "after the clock moves"

# --------------------------------------------------------------------------
# Slew, setup and hold
# --------------------------------------------------------------------------

# The clone enable nets read about twice the estimated slew once routed
# (F12: 394 ps extracted against 191 ps estimated on one net), so they are
# repaired here, on the extraction.
#
# Slew is repaired to 97% of the limit, since the nets that a round adds
# are judged without their wires, and the limit is set back afterwards.
# CLOSURE_SLEW_FRACTION sets another fraction. The second revision's round
# routes every signal net again around the held tree, which lengthened
# lane 1's scan-enable nets by 6% on F17 (313 to 332 ps at an ICG's SE pin,
# against 320 ps), so that round repairs to 90%.
set slew_limit 320.0
set slew_fraction 0.97
if {[info exists ::env(CLOSURE_SLEW_FRACTION)]} { set slew_fraction $::env(CLOSURE_SLEW_FRACTION) }
if {!([string is double -strict $slew_fraction] && $slew_fraction > 0.5 && $slew_fraction <= 1.0)} {
    utl::error FLW 1020 "CLOSURE_SLEW_FRACTION '$slew_fraction' is not a fraction between 0.5 and 1"
}
set_max_transition [expr {$slew_fraction * $slew_limit}] [current_design]
repair_design -verbose

# repair_design leaves nets whose extracted slew misses (F12: 51 clone SE
# pins after it). The loads of each such net are split along the net's
# longer side into groups of at most twelve, each behind its own buffer at
# the group's centre.
set split_group 12
set split_cell  BUFx4_ASAP7_75t_R

proc closure_slew_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return [lsort -unique $pins]
}

set split_nets {}
foreach name [closure_slew_pins] {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        if {[$bterm getNet] ne "NULL"} { lappend split_nets [[$bterm getNet] getName] }
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    lappend split_nets [get_full_name $net]
}
set split_buffers 0
foreach net_name [lsort -unique $split_nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    if {$clock_moves eq "none" && [clock_net $net]} continue
    # An input port's long wire: a buffer at the pin takes it off the
    # port's driver.
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set port $bterm }
    }
    if {$port ne ""} {
        set box [[lindex [$port getBPins] 0] getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set core [$block getCoreArea]
        set px [expr {max([$core xMin] / double($dbu) + 1.0, min($px, [$core xMax] / double($dbu) - 1.0))}]
        set py [expr {max([$core yMin] / double($dbu) + 1.0, min($py, [$core yMax] / double($dbu) - 1.0))}]
        insert_buffer -net $net_name -buffer_cell $split_cell -location [list $px $py] \
            -buffer_name slew_port -net_name slew_port_net
        incr split_buffers
        continue
    }
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [$iterm getName /] $x $y]
        lappend xs $x
        lappend ys $y
    }
    if {[llength $loads] < 4} continue
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set loads [lsort -integer -index $index $loads]
    set groups [expr {int(ceil([llength $loads] / double($split_group)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set start 0} {$start < [llength $loads]} {incr start $size} {
        set group [lrange $loads $start [expr {$start + $size - 1}]]
        set cx 0.0
        set cy 0.0
        foreach load $group {
            set cx [expr {$cx + [lindex $load 1]}]
            set cy [expr {$cy + [lindex $load 2]}]
        }
        set cx [expr {$cx / [llength $group] / double($dbu)}]
        set cy [expr {$cy / [llength $group] / double($dbu)}]
        insert_buffer -load_pins [lmap load $group {lindex $load 0}] -buffer_cell $split_cell \
            -location [list $cx $cy] -buffer_name slew_split -net_name slew_split_net
        incr split_buffers
    }
}
utl::info FLW 1013 [format "%d nets over %.0f%% of the slew limit split with %d buffers" \
    [llength [lsort -unique $split_nets]] [expr {100 * $slew_fraction}] $split_buffers]
set_max_transition $slew_limit [current_design]
repair_timing -setup -setup_margin 5 -verbose
# The buffer bound is reported as an error (RSZ-0060) once the buffers
# are in, so it ends the repair and not the run.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1 -verbose} message]} {
    utl::warn FLW 1010 "hold repair stopped: $message"
}

closure_figures "after repair"

# --------------------------------------------------------------------------
# Placement and routing of what changed
# --------------------------------------------------------------------------

# A threshold swap keeps the footprint and the pins, so only cells that
# are new or change family or size move, and the rest stay locked through
# the legalization.
proc closure_footprint {master} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master "" family
    return $family
}
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [closure_footprint [dict get $before $name]] eq [closure_footprint [[$inst getMaster] getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
utl::info FLW 1008 "[llength $changed] cells added or resized"
foreach inst $changed {
    if {[dict exists $before [$inst getName]]} {
        utl::info FLW 1019 "resized [$inst getName]: [dict get $before [$inst getName]] to [[$inst getMaster] getName]"
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# A trial stops here, with the repaired placement for a look at its figures.
if {[info exists ::env(CLOSURE_TRIAL)] && $::env(CLOSURE_TRIAL)} {
    closure_figures "trial, extraction with wire-load new nets"
    write_db $::env(RESULTS_DIR)/6_0_closure_trial.odb
    exit
}

# Global routing updates the guides of the changed nets. The detailed
# router then routes every signal net again from its guides: kept wires
# blocked the access points of pins next to the changed cells (DRT-1231 on
# a scan flop's SE pin, ten minutes into a trial on F12), and the router
# sweeps the whole die either way.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/closure_congestion.rpt
if {[llength $changed]} {
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || ![llength [$net getGuides]]} continue
        if {$clock_moves eq "none" && [clock_net $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    set held {}
    set patch_count 0
    if {$clock_moves eq "none"} {
        source flow/held_patches.tcl
        set names {}
        foreach net [$block getNets] {
            if {[clock_net $net] && [$net getWire] ne "NULL"} { lappend names [$net getName] }
        }
        set patches [wire_patches $names $::env(RESULTS_DIR)/closure_held.def]
        foreach name $names {
            set entry [hold_net [$block findNet $name]]
            incr patch_count [hold_patches $entry $patches]
            lappend held $entry
        }
    }
    utl::info FLW 1009 "$rerouted nets to route again, [llength $held] clock nets held with $patch_count patches"
    detailed_route -output_drc $::env(REPORTS_DIR)/closure_route_drc.rpt -droute_end_iter 64 -verbose 1

    foreach entry $held { release_net $entry }

    # The router does not hold new wires to every corner and end-of-line
    # rule against the held wires. On F17's ECO sign-off found 590 markers
    # at them, about 250 at patches that the held copies then lacked. The
    # trial stage make eco-held (flow/held_route.sh) checks the die with
    # every net in place and routes the signal nets at its markers again.
} else {
    utl::info FLW 1012 "nothing changed, so nothing is routed"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------

set output 6_1_fill.odb
if {[info exists ::env(CLOSURE_OUTPUT)]} { set output $::env(CLOSURE_OUTPUT) }
write_db $::env(RESULTS_DIR)/$output
