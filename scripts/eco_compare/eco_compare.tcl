# ==========================================================================
# eco_compare.tcl  Base and ECO layouts compared for the ECO's own targets
# ==========================================================================

set base_file $::env(ECO_COMPARE_BASE)
set eco_file  $::env(ECO_COMPARE_ECO)
set cell_limit 250
if {[info exists ::env(ECO_COMPARE_LIMIT)]} { set cell_limit $::env(ECO_COMPARE_LIMIT) }

foreach file [list $base_file $eco_file] {
    if {![file exists $file]} {
        puts "eco_compare: FAIL database $file not found"
        exit 1
    }
}

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_file
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $eco_file
set base [[$base_db getChip] getBlock]
set eco  [[$eco_db getChip] getBlock]

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "eco_compare: FAIL $message"
}

# At most this many items of each kind are printed
set shown 10
proc show {kind items} {
    foreach item [lrange $items 0 [expr {$::shown - 1}]] { puts "eco_compare:   $kind $item" }
    if {[llength $items] > $::shown} { puts "eco_compare:   ... [expr {[llength $items] - $::shown}] more" }
}

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

proc physical_only {inst} {
    return [expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}}]
}

proc cell_table {block} {
    set table [dict create]
    foreach inst [$block getInsts] {
        if {[physical_only $inst]} continue
        dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [[$inst getMaster] isBlock]]
    }
    return $table
}

set base_cells [cell_table $base]
set eco_cells  [cell_table $eco]
set added {}
set removed {}
set moved {}
set resized {}
dict for {name entry} $eco_cells {
    if {![dict exists $base_cells $name]} { lappend added $name }
}
dict for {name entry} $base_cells {
    if {![dict exists $eco_cells $name]} {
        lappend removed $name
        continue
    }
    lassign $entry master location orient
    lassign [dict get $eco_cells $name] eco_master eco_location eco_orient
    if {$location ne $eco_location || $orient ne $eco_orient} { lappend moved $name }
    if {$master ne $eco_master} { lappend resized $name }
}
set changed [llength [lsort -unique [concat $added $removed $moved $resized]]]
puts [format "eco_compare: cells %d added, %d removed, %d moved, %d resized: %d changed (limit %d)" \
    [llength $added] [llength $removed] [llength $moved] [llength $resized] $changed $cell_limit]
show added $added
show removed $removed
show moved $moved
show resized $resized
if {$changed > $cell_limit} { fail "$changed cells changed, more than $cell_limit" }

# --------------------------------------------------------------------------
# Macros, pins and special wires
# --------------------------------------------------------------------------

set macro_changes {}
foreach name [concat $added $removed $moved $resized] {
    foreach table [list $base_cells $eco_cells] {
        if {[dict exists $table $name] && [lindex [dict get $table $name] 3]} { lappend macro_changes $name }
    }
}
set macro_changes [lsort -unique $macro_changes]
puts "eco_compare: macros changed: [llength $macro_changes]"
show macro $macro_changes
if {[llength $macro_changes]} { fail "[llength $macro_changes] macros added, removed, moved or resized" }

proc pin_table {block} {
    set table [dict create]
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            lappend shapes [$bpin getPlacementStatus]
        }
        dict set table [$bterm getName] [list [$bterm getIoType] [lsort $shapes]]
    }
    return $table
}

set base_pins [pin_table $base]
set eco_pins  [pin_table $eco]
set pin_changes {}
foreach name [lsort -unique [concat [dict keys $base_pins] [dict keys $eco_pins]]] {
    if {![dict exists $base_pins $name] || ![dict exists $eco_pins $name]
        || [dict get $base_pins $name] ne [dict get $eco_pins $name]} {
        lappend pin_changes $name
    }
}
puts "eco_compare: pins [dict size $eco_pins], changed: [llength $pin_changes]"
show pin $pin_changes
if {[llength $pin_changes]} { fail "[llength $pin_changes] pins added, removed or reshaped" }

# Every shape of every special net, one string per net
proc special_table {block} {
    set table [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        set shapes {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    lappend shapes "via [$via getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                } else {
                    lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]"
                }
            }
        }
        dict set table [$net getName] [join [lsort $shapes] "\n"]
    }
    return $table
}

set base_special [special_table $base]
set eco_special  [special_table $eco]
set special_changes {}
foreach name [lsort -unique [concat [dict keys $base_special] [dict keys $eco_special]]] {
    if {![dict exists $base_special $name] || ![dict exists $eco_special $name]
        || [dict get $base_special $name] ne [dict get $eco_special $name]} {
        lappend special_changes $name
    }
}
puts "eco_compare: special nets [dict size $eco_special], changed: [llength $special_changes]"
show special $special_changes
if {[llength $special_changes]} { fail "[llength $special_changes] special nets changed" }

# --------------------------------------------------------------------------
# Clock nets
# --------------------------------------------------------------------------

# A clock net is marked CLOCK or feeds a register's or a macro's clock
# pin. Its wire is compared in the database's own encoding, which holds
# for a database edited in place, as the ECO's is.
proc clock_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    set name [[$iterm getMTerm] getName]
    return [expr {[$iterm isInputSignal] && ($name in {CLK clk} || [$master isBlock] && $name eq "clk")}]
}

proc clock_nets {block} {
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set clock [expr {[$net getSigType] eq "CLOCK"}]
        if {!$clock} {
            foreach iterm [$net getITerms] {
                if {[clock_pin $iterm]} {
                    set clock 1
                    break
                }
            }
        }
        if {$clock} { dict set nets [$net getName] $net }
    }
    return $nets
}

proc wire_code {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set code {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend code [$wire getOpcode $index] [$wire getData $index]
    }
    return $code
}

proc pin_names {net} {
    set names {}
    foreach iterm [$net getITerms] { lappend names [$iterm getName /] }
    foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
    return [lsort $names]
}

proc driver_name {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getName /] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    return ""
}

set new_flops [dict create]
foreach name $added {
    set inst [$eco findInst $name]
    if {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] isSequential]} { dict set new_flops $name $inst }
}

set base_clocks [clock_nets $base]
set eco_clocks  [clock_nets $eco]
set clock_new {}
set clock_driver {}
set clock_loads {}
set clock_wires {}
set clock_leaves {}
dict for {name net} $eco_clocks {
    if {![dict exists $base_clocks $name]} { lappend clock_new $name }
}
dict for {name base_net} $base_clocks {
    if {![dict exists $eco_clocks $name]} {
        lappend clock_new $name
        continue
    }
    set eco_net [dict get $eco_clocks $name]
    if {[driver_name $base_net] ne [driver_name $eco_net]} { lappend clock_driver $name }

    # Loads other than new flops' clock pins are the base's
    set kept {}
    set gained 0
    foreach pin [pin_names $eco_net] {
        if {[regexp {^(.*)/CLK$} $pin -> owner] && [dict exists $new_flops $owner]} {
            incr gained
        } else {
            lappend kept $pin
        }
    }
    if {$kept ne [pin_names $base_net]} { lappend clock_loads $name }

    # A leaf net that takes a new flop is routed again to reach it
    if {[wire_code $base_net] ne [wire_code $eco_net]} {
        if {$gained > 0} {
            lappend clock_leaves $name
        } else {
            lappend clock_wires $name
        }
    }
}
puts [format "eco_compare: clock nets %d, new or gone %d, other driver %d, other loads %d, other wires %d, leaf nets routed again for new flops %d" \
    [dict size $eco_clocks] [llength $clock_new] [llength $clock_driver] [llength $clock_loads] \
    [llength $clock_wires] [llength $clock_leaves]]
show "clock net new or gone" $clock_new
show "clock driver" $clock_driver
show "clock loads" $clock_loads
show "clock wire" $clock_wires
show "leaf rerouted" $clock_leaves
if {[llength $clock_new]}    { fail "[llength $clock_new] clock nets added or removed" }
if {[llength $clock_driver]} { fail "[llength $clock_driver] clock nets with another driver" }
if {[llength $clock_loads]}  { fail "[llength $clock_loads] clock nets with loads other than new flops' clock pins" }
if {[llength $clock_wires]}  { fail "[llength $clock_wires] clock nets with other wires" }

# --------------------------------------------------------------------------
# New flops
# --------------------------------------------------------------------------

# A new flop hangs on a net that already clocked registers in the base
set base_leaves [dict create]
dict for {name net} $base_clocks {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]
            && [[$iterm getInst] findITerm D] ne "NULL"} {
            dict set base_leaves $name 1
            break
        }
    }
}
set off_leaf {}
dict for {name inst} $new_flops {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![dict exists $base_leaves [$net getName]]} { lappend off_leaf $name }
}
puts "eco_compare: new flops [dict size $new_flops], not on a base leaf net: [llength $off_leaf]"
show "off leaf" $off_leaf
if {[llength $off_leaf]} { fail "[llength $off_leaf] new flops not on an existing leaf net" }

# Chains from each scan_in port to its scan_out port, through the hold
# buffers between a QN and the next SI
proc chain_next {net depth} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop [$iterm getInst]] }
    }
    if {$depth > 16} { return {} }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
        set found [chain_next [[[$iterm getInst] findITerm Y] getNet] [expr {$depth + 1}]]
        if {[llength $found]} { return $found }
    }
    return {}
}

proc chains {block} {
    set members [dict create]
    set lengths {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
        set net [$bterm getNet]
        set length 0
        while {$net ne "NULL"} {
            lassign [chain_next $net 0] kind object
            if {$kind ne "flop" || [dict exists $members [$object getName]]} break
            dict set members [$object getName] $index
            incr length
            set net [[$object findITerm QN] getNet]
        }
        lappend lengths $index $length
    }
    return [list $members $lengths]
}

lassign [chains $base] base_members base_lengths
lassign [chains $eco] eco_members eco_lengths
set unchained {}
set scan_total 0
dict for {name inst} $new_flops {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr scan_total
    if {![dict exists $eco_members $name]} { lappend unchained $name }
}
set lost {}
dict for {name index} $base_members {
    if {[$eco findInst $name] ne "NULL" && ![dict exists $eco_members $name]} { lappend lost $name }
}
puts "eco_compare: scan flops in chains [dict size $base_members] in the base, [dict size $eco_members] after the ECO"
puts "eco_compare: new scan flops $scan_total, not in a chain: [llength $unchained]; base scan flops out of their chains: [llength $lost]"
show unchained $unchained
show "out of chain" $lost
if {[llength $unchained]} { fail "[llength $unchained] new scan flops not in a chain" }
if {[llength $lost]} { fail "[llength $lost] scan flops of the base no longer in a chain" }

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

if {[llength $failures]} {
    puts "eco_compare: FAIL ([llength $failures] of the targets missed)"
    exit 1
}
puts "eco_compare: PASS"
exit 0
