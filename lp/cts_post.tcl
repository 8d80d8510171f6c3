# ==========================================================================
# cts_post.tcl  Macro clock taps, port budgets and timing repair
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Clock cell threshold
# --------------------------------------------------------------------------

# An RVT tree from the north pin to a quadrant takes about 440 ps at SS,
# over the 350 ps insertion cap, so every tree buffer, inverter and clock
# gate moves to its SLVT twin of the same footprint.
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set tree_cell 0
    foreach pattern {clkbuf* clkload* delaybuf*} {
        if {[string match $pattern $name]} { set tree_cell 1 }
    }
    if {!$tree_cell && ![string match ICG* $master]} continue
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL"} {
        utl::error FLW 956 "no SLVT twin of $master"
    }
    $inst swapMaster $twin
    incr swapped
}
utl::info FLW 957 "$swapped clock cells moved to SLVT"

# --------------------------------------------------------------------------
# Cluster driver size
# --------------------------------------------------------------------------

# The builder drives every cluster of both clustering levels with a BUFx24
# or BUFx16f, which took 11.9 of the base tree's 19.0 mW at the tree stage
# (clock activity alone, placement estimate). A cluster spans at most 50 um,
# so most take a BUFx8. A driver whose output slew then passes 40 ps at SS
# moves back up to BUFx12f. The trunk above the clusters keeps its buffers.
set resized {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf* [$inst getName]]} continue
    if {![regexp {^BUFx(24|16f)_ASAP7_75t_SL$} [[$inst getMaster] getName]]} continue
    $inst swapMaster [$db findMaster BUFx8_ASAP7_75t_SL]
    lappend resized $inst
}
estimate_parasitics -placement
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set restored 0
foreach inst $resized {
    set slew [get_property [get_pins [$inst getName]/Y] slew_max_rise]
    if {$slew * $to_ps > 40.0} {
        $inst swapMaster [$db findMaster BUFx12f_ASAP7_75t_SL]
        incr restored
    }
}
utl::info FLW 958 "[llength $resized] cluster drivers moved to BUFx8, $restored of them back to BUFx12f"
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Root buffer at the clock pin
# --------------------------------------------------------------------------

# The builder puts its roots near the sinks' centre, 135 um from the north
# pin, so the port's BUFx2 drives 28 fF and a 230 ps edge. A buffer placed
# at the pin after the tree takes that wire, and is not rebalanced.
set clock_port [$block findBTerm core_clk]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[$pin_box yMin] / double($dbu) - 3.0}]
insert_buffer -net [[$clock_port getNet] getName] -buffer_cell BUFx12f_ASAP7_75t_SL \
    -location [list $root_x $root_y] -buffer_name clkroot_core_clk -net_name core_clk_root
detailed_placement
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Clock gates at the leaves
# --------------------------------------------------------------------------

# Every leaf net of the built tree gets one stage in front of its
# registers: a clone of the registers' clock gate for each gated group,
# and a buffer for the ungated ones, so that every register sees the same
# number of stages. A stage drives at most eight registers and is sized to
# them, since a stage of 20 registers took 40 ps against 15 ps for one.
set leaf_group 8

proc leaf_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc leaf_by_x {a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    return [expr {$ax == $bx ? $ay - $by : $ax - $bx}]
}

set root_load [lindex [[[$block findBTerm core_clk] getNet] getITerms] 0]
set pending [list [[leaf_output [$root_load getInst]] getNet]]
set leaf_nets {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend registers $iterm
        } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
            set out [[leaf_output $inst] getNet]
            if {$out ne "NULL"} { lappend pending $out }
        }
    }
    if {[llength $registers]} { lappend leaf_nets [list $net $registers] }
}

set db [ord::get_db]
set gates 0
set buffers 0
set moved 0
foreach entry $leaf_nets {
    lassign $entry net registers
    set groups [dict create]
    foreach iterm $registers {
        set pin [$iterm getName /]
        set gate [expr {[dict exists $::gate_of $pin] ? [dict get $::gate_of $pin] : ""}]
        dict lappend groups $gate $iterm
    }
    set chunks {}
    dict for {gate members} $groups {
        set members [lsort -command leaf_by_x $members]
        for {set first 0} {$first < [llength $members]} {incr first $leaf_group} {
            lappend chunks $gate [lrange $members $first [expr {$first + $leaf_group - 1}]]
        }
    }
    foreach {gate members} $chunks {
        set size [expr {[llength $members] <= 2 ? 0 : ([llength $members] <= 5 ? 1 : 2)}]
        if {$gate eq ""} {
            set cell [lindex {BUFx2 BUFx3 BUFx4} $size]_ASAP7_75t_SL
            set stage [odb::dbInst_create $block [$db findMaster $cell] "clkleaf_buffer$buffers"]
            [$stage findITerm A] connect $net
            set output [$stage findITerm Y]
            set stage_net [odb::dbNet_create $block "clkleaf_net_buffer$buffers"]
            incr buffers
        } else {
            lassign [dict get $::gate_pins $gate] enable scan_enable
            set cell [lindex {ICGx1 ICGx2 ICGx3} $size]_ASAP7_75t_SL
            set stage [odb::dbInst_create $block [$db findMaster $cell] "${gate}_leaf$gates"]
            [$stage findITerm CLK] connect $net
            [$stage findITerm ENA] connect $enable
            [$stage findITerm SE] connect $scan_enable
            set output [$stage findITerm GCLK]
            set stage_net [odb::dbNet_create $block "${gate}_leafnet$gates"]
            incr gates
        }
        $stage_net setSigType CLOCK
        $output connect $stage_net
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $members {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            $iterm disconnect
            $iterm connect $stage_net
            incr moved
        }
        $stage setLocation [expr {int($sum_x / [llength $members])}] [expr {int($sum_y / [llength $members])}]
        $stage setPlacementStatus PLACED
    }
}
if {$moved != [llength [sta::all_registers -clock_pins -clock core_clk]]} {
    utl::warn FLW 965 "$moved of [llength [sta::all_registers -clock_pins -clock core_clk]] core_clk registers moved behind a leaf stage"
}
detailed_placement
global_connect
estimate_parasitics -placement
utl::info FLW 964 "[llength $leaf_nets] leaf nets, $gates leaf clock gates, $buffers leaf buffers, $moved registers"

# --------------------------------------------------------------------------
# Leaf balance
# --------------------------------------------------------------------------

# The builder's leaf nets arrive over about 100 ps, and a region is served
# by several of them. Each leaf stage (a clone of a clock gate or a leaf
# buffer, one input pin each) is moved onto the nearby leaf net that brings
# its registers nearest to one common arrival. A stage adds about 1 fF to
# the net that it joins, but hundreds of moves a round still shift the nets'
# arrivals, so each round measures afresh, and F12's estimate of 50 ps of
# spread read 85 ps in the routed layout.
#
# A leaf net takes at most balance_adds stages over all rounds, not in
# each round. F14's latest register sat behind a builder leaf net that
# drove twelve stages over 118 um, with a 118 ps edge at SS.

set balance_rounds 5
set balance_reach  35.0
set balance_wire   0.3
set balance_adds   2
set balance_settled 8.0

proc balance_arrival {iterm} {
    set pin [sta::find_pin [$iterm getName /]]
    if {$pin eq "NULL"} {
        utl::error FLW 982 "pin [$iterm getName /] not found in the timer"
    }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        utl::error FLW 980 "no clock arrival at [$iterm getName /]"
    }
    return $value
}

proc balance_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Mean arrival at the registers behind a stage, or "" for none
proc balance_mean {output} {
    set total 0.0
    set count 0
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set total [expr {$total + [balance_arrival $iterm]}]
        incr count
    }
    return [expr {$count ? $total / $count : ""}]
}

# Leaf stages and their input and output pins
proc balance_stages {} {
    set stages {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match clkleaf_buffer* $name]} {
            lappend stages [list $inst [$inst findITerm A] [$inst findITerm Y]]
        } elseif {[regexp {_leaf[0-9]+$} $name] && [string match ICG* [[$inst getMaster] getName]]} {
            lappend stages [list $inst [$inst findITerm CLK] [$inst findITerm GCLK]]
        }
    }
    return $stages
}

set block [ord::get_db_block]
array unset added
for {set round 1} {$round <= $balance_rounds} {incr round} {
    set stages [balance_stages]

    # Leaf nets: their driver's arrival and every pin's place
    array unset balance_points
    array unset balance_nets
    foreach stage $stages {
        set net [[lindex $stage 1] getNet]
        set name [$net getName]
        if {[info exists balance_nets($name)]} continue
        set balance_nets($name) $net
        set driver [$net getFirstOutput]
        set arrival [balance_arrival $driver]
        set points {}
        foreach iterm [$net getITerms] {
            lappend points [balance_xy $iterm]
        }
        set balance_points($name) [list $arrival $points]
    }

    # Own delay of each stage to its registers
    set entries {}
    set ranges {}
    foreach stage $stages {
        lassign $stage inst input output
        set mean [balance_mean $output]
        if {$mean eq ""} continue
        set start [balance_arrival $input]
        set own [expr {$mean - $start}]
        lassign [balance_xy $input] x y

        set options {}
        set lowest 1e9
        foreach name [array names balance_points] {
            lassign $balance_points($name) arrival points
            set nearest 1e9
            foreach point $points {
                lassign $point px py
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$distance < $nearest} { set nearest $distance }
            }
            if {$nearest > $balance_reach} continue
            set reach [expr {$arrival + $balance_wire * $nearest + $own}]
            lappend options [list $name $reach $nearest]
            if {$reach < $lowest} { set lowest $reach }
        }
        set current [expr {$start + $own}]
        set highest $current
        if {$current < $lowest} { set lowest $current }
        foreach option $options {
            if {[lindex $option 1] > $highest} { set highest [lindex $option 1] }
        }
        lappend ranges [list $lowest $highest]
        lappend entries [list $input $current $options]
    }

    # The target that gives the least spread, where a stage that cannot
    # reach it stays at its nearest end
    set target 0.0
    set spread 1e9
    set lows [lsort -real [lmap range $ranges {lindex $range 0}]]
    foreach candidate [lrange $lows [expr {[llength $lows] / 4}] end] {
        set top $candidate
        set bottom $candidate
        foreach range $ranges {
            lassign $range low high
            if {$low > $top} { set top $low }
            if {$high < $bottom} { set bottom $high }
        }
        if {$top - $bottom < $spread - 0.5} {
            set spread [expr {$top - $bottom}]
            set target $candidate
        }
    }

    set moved 0
    foreach entry $entries {
        lassign $entry input current options
        set best ""
        set best_cost [expr {abs($current - $target)}]
        foreach option $options {
            lassign $option name reach distance
            if {[info exists added($name)] && $added($name) >= $balance_adds} continue
            set cost [expr {abs($reach - $target) + 0.1 * $distance}]
            if {$cost < $best_cost - 5.0} {
                set best $name
                set best_cost $cost
            }
        }
        if {$best eq "" || $best eq [[$input getNet] getName] || abs($current - $target) < $balance_settled} continue
        $input disconnect
        $input connect $balance_nets($best)
        incr added($best)
        incr moved
    }

    # Leaf buffers left without a stage
    set removed 0
    foreach name [array names balance_nets] {
        set net $balance_nets($name)
        set loads 0
        set dummies {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match clkload* [$inst getName]]} {
                lappend dummies $inst
            } else {
                incr loads
            }
        }
        if {$loads} continue
        set driver [[$net getFirstOutput] getInst]
        if {![string match clkbuf* [$driver getName]]} continue
        foreach dummy $dummies { odb::dbInst_destroy $dummy }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
    }
    estimate_parasitics -placement
    utl::info FLW 981 [format "balance round %d: target %.1f ps, spread %.1f ps, %d stages moved, %d leaf buffers removed" \
        $round $target $spread $moved $removed]
}

# --------------------------------------------------------------------------
# Leaf trim
# --------------------------------------------------------------------------

# Stages still off the median after the moves are trimmed by their own
# cell: an early stage moves one threshold step slower, and a late one one
# size up. The median is taken afresh, since the moves slow the nets that
# the stages join.
set trim_tolerance 10.0
set ladder {ICGx1 ICGx2 ICGx3 ICGx5 BUFx2 BUFx3 BUFx4 BUFx6f}
for {set pass 1} {$pass <= 2} {incr pass} {
    set arrivals {}
    foreach stage [balance_stages] {
        set mean [balance_mean [lindex $stage 2]]
        if {$mean ne ""} { lappend arrivals [list [lindex $stage 0] $mean] }
    }
    set middle [lindex [lsort -real [lmap entry $arrivals {lindex $entry 1}]] [expr {[llength $arrivals] / 2}]]
    set slower 0
    set faster 0
    foreach entry $arrivals {
        lassign $entry inst arrival
        if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> family vt]} continue
        if {$arrival < $middle - $trim_tolerance && $vt ne "R"} {
            set next [expr {$vt eq "SL" ? "L" : "R"}]
            $inst swapMaster [$db findMaster ${family}_ASAP7_75t_$next]
            incr slower
        } elseif {$arrival > $middle + $trim_tolerance} {
            set index [lsearch $ladder $family]
            if {$index < 0 || $index == 3 || $index == 7} continue
            $inst swapMaster [$db findMaster [lindex $ladder [expr {$index + 1}]]_ASAP7_75t_$vt]
            incr faster
        }
    }
    estimate_parasitics -placement
    utl::info FLW 983 [format "trim pass %d: median %.1f ps, %d stages slowed, %d stages upsized" \
        $pass $middle $slower $faster]
}
detailed_placement

# --------------------------------------------------------------------------
# Macro clock taps
# --------------------------------------------------------------------------

# Each macro gets a buffer at its clock pin, fed from the branch net whose
# driver arrives nearest to 40 ps before the mean register clock arrival,
# less the buffer's own delay, so the macro read data leaves early and its
# inputs keep their hold margin. The buffer keeps the long tap wire off
# the macro pin, whose slew otherwise reached 290 ps.
set tap_lead   40.0
set tap_buffer 20.0

proc buffer_output {inst} {
    set inputs 0
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$inputs == 1 && ![[$inst getMaster] isSequential]} { return $output }
    return ""
}

# Nets below a clock net through buffers and inverters only
proc branch_nets {net} {
    set nets [list $net]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set output [buffer_output [$iterm getInst]]
            if {$output eq "" || [$output getNet] eq "NULL"} continue
            lappend nets [$output getNet]
            lappend pending [$output getNet]
        }
    }
    return $nets
}

proc rise_arrival {iterm} {
    return [get_property [get_pins [$iterm getName /]] arrival_max_rise]
}

set latencies {}
foreach pin [sta::all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > 0} { lappend latencies $arrival }
}
if {![llength $latencies]} {
    utl::error FLW 952 "no register clock arrivals after the tree"
}
set mean_latency [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]
set target [expr {$mean_latency - $tap_lead - $tap_buffer}]
utl::info FLW 953 [format "mean register clock arrival %.1f ps, macro tap target %.1f ps" $mean_latency $target]

foreach entry $::macro_clocks {
    lassign $entry inst root_name
    set root [$block findNet $root_name]
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set best ""
    set best_cost 1e30
    foreach net [branch_nets $root] {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
        set cost [expr {abs([rise_arrival $driver] - $target) + 0.5 * $distance}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        utl::error FLW 954 "no clock net found for [$inst getName]"
    }
    set name [string map {/ _} [$inst getName]]
    set tap [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] clktap_$name]
    set tap_net [odb::dbNet_create $block clktap_net_$name]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $best
    [$tap findITerm Y] connect $tap_net
    [$inst findITerm clk] connect $tap_net
    $tap setLocation [expr {int($x)}] [expr {int($y)}]
    $tap setPlacementStatus PLACED
    utl::info FLW 955 "[$inst getName] clock tapped on [$best getName]"
}
detailed_placement
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Scan chain order by leaf stage
# --------------------------------------------------------------------------

# The chains were stitched by location before the tree, so most hops ran
# between registers of different leaf stages, whose clock arrivals differ
# by up to the skew. On F14 9,874 of the 12,803 hold buffers after the
# tree sat on scan-in paths. Each chain keeps its flops and its ends, and
# its flops are taken one leaf stage at a time: from the current stage the
# chain moves to the stage that is nearest, counting each ps by which that
# stage's clock comes later than the current one as scan_order_weight um
# of distance, since a later capture clock is what costs hold.
set scan_order_weight 1.0

proc scan_buffer_output {inst} {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { return "" }
    return [$inst findITerm Y]
}

# Next scan-in pin or scan-out port behind a flop's QN, through buffers
proc scan_next {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list port $bterm $current] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $iterm $current]
            }
            set output [scan_buffer_output $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
    return ""
}

# Load pin on the path to a scan-out port, where the last QN net ends. The
# walk back from the port passes a buffer only while the net that it drives
# has no other load, since a buffer shared with functional loads must stay
# on the flop that it serves.
proc scan_tail_pin {bterm} {
    set net [$bterm getNet]
    set pin ""
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $pin }
        set inst [$driver getInst]
        if {[scan_buffer_output $inst] eq ""} { return $pin }
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads != 1} { return $pin }
        set pin [$inst findITerm A]
        set net [$pin getNet]
    }
    return ""
}

proc scan_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_location {inst} {
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set reordered_hops 0
set stage_hops_before 0
set stage_hops_after 0
for {set chain 0} {$chain < 16} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set first_net [$scan_in getNet]
    set found [scan_next $first_net]
    if {$found eq "" || [lindex $found 0] ne "flop"} {
        utl::error FLW 970 "scan chain $chain: no flop behind scan_in"
    }
    set head_net [lindex $found 2]

    # Flops in their present order
    set flops {}
    while {[lindex $found 0] eq "flop"} {
        set inst [[lindex $found 1] getInst]
        lappend flops $inst
        if {[llength $flops] > 20000} { utl::error FLW 971 "scan chain $chain does not end" }
        set found [scan_next [[$inst findITerm QN] getNet]]
        if {$found eq ""} { utl::error FLW 972 "scan chain $chain breaks after [$inst getName]" }
    }
    if {[lindex $found 1] ne $scan_out} {
        utl::error FLW 973 "scan chain $chain ends on [[lindex $found 1] getName], not on its own port"
    }
    set tail [scan_tail_pin $scan_out]
    if {$tail eq ""} { set tail $scan_out }

    # Leaf stages: members, centre, clock arrival
    array unset stage_members
    set stage_order {}
    set previous ""
    foreach inst $flops {
        set clock [[[$inst findITerm CLK] getNet] getName]
        if {![info exists stage_members($clock)]} { lappend stage_order $clock }
        lappend stage_members($clock) $inst
        if {$previous ne "" && $previous ne $clock} { incr stage_hops_before }
        set previous $clock
    }
    array unset stage_centre
    array unset stage_arrival
    foreach clock $stage_order {
        set sx 0.0
        set sy 0.0
        foreach inst $stage_members($clock) {
            lassign [scan_location $inst] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set count [llength $stage_members($clock)]
        set stage_centre($clock) [list [expr {$sx / $count}] [expr {$sy / $count}]]
        set stage_arrival($clock) [balance_arrival [[lindex $stage_members($clock) 0] findITerm CLK]]
    }

    # Stage order from the chain's first stage
    set current [lindex $stage_order 0]
    set left [lrange $stage_order 1 end]
    set order [list $current]
    set position $stage_centre($current)
    while {[llength $left]} {
        set best ""
        set best_cost 1e30
        foreach clock $left {
            set late [expr {max(0.0, $stage_arrival($clock) - $stage_arrival($current))}]
            set cost [expr {[scan_distance $position $stage_centre($clock)] + $scan_order_weight * $late}]
            if {$cost < $best_cost} {
                set best $clock
                set best_cost $cost
            }
        }
        lappend order $best
        set left [lsearch -all -inline -exact -not $left $best]
        set current $best
        set position $stage_centre($best)
    }

    # Flops of each stage, nearest first
    set ordered {}
    set position [scan_location [lindex $flops 0]]
    foreach clock $order {
        set rest $stage_members($clock)
        while {[llength $rest]} {
            set best [lindex $rest 0]
            set best_distance 1e30
            foreach inst $rest {
                set distance [scan_distance $position [scan_location $inst]]
                if {$distance < $best_distance} {
                    set best $inst
                    set best_distance $distance
                }
            }
            lappend ordered $best
            set rest [lsearch -all -inline -exact -not $rest $best]
            set position [scan_location $best]
        }
    }

    # A chain must not end on a synchronizer's first stage
    set last [expr {[llength $ordered] - 1}]
    if {[string match *first_stage* [[lindex $ordered $last] getName]]} {
        set swap [lindex $ordered $last]
        lset ordered $last [lindex $ordered [expr {$last - 1}]]
        lset ordered [expr {$last - 1}] $swap
    }
    if {[string match *first_stage* [[lindex $ordered end] getName]]} {
        utl::error FLW 974 "scan chain $chain ends on [[lindex $ordered end] getName]"
    }

    # Stitch again
    foreach inst $flops { [$inst findITerm SI] disconnect }
    if {$tail eq $scan_out} {
        $scan_out disconnect
    } else {
        $tail disconnect
    }
    set net $head_net
    set previous ""
    foreach inst $ordered {
        [$inst findITerm SI] connect $net
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
            $qn connect $net
        }
        set clock [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $previous ne $clock} { incr stage_hops_after }
        set previous $clock
        incr reordered_hops
    }
    $tail connect $net
}

# Buffers left without a load by the new order
set removed 1
set dead_buffers 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set output [scan_buffer_output $inst]
        if {$output eq ""} continue
        set net [$output getNet]
        if {$net ne "NULL"} {
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {$loads || [llength [$net getBTerms]]} continue
        }
        if {[string match clk* [$inst getName]]} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        incr dead_buffers
    }
}
estimate_parasitics -placement
utl::info FLW 975 "scan chains reordered: $reordered_hops flops, hops between leaf stages $stage_hops_before before and $stage_hops_after after, $dead_buffers unloaded buffers removed"

# --------------------------------------------------------------------------
# Port budgets against the built tree
# --------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(BLOCK_SDC_FILE)

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# The gate clones put up to 100 enable pins on one net, so slew and fanout
# are repaired before timing.
repair_design
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
