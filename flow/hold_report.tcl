# ==========================================================================
# hold_report.tcl  Hold buffers by endpoint class and corner
# ==========================================================================

set ::env(CORNER_LIST) {slow fast}
source flow/setup.tcl

set block [ord::get_db_block]
# SDC_PREFIX names another flow's constraints, such as a speed grade's
set sdc_prefix constraints/depth_completion
if {[info exists ::env(SDC_PREFIX)]} { set sdc_prefix $::env(SDC_PREFIX) }
set ::clock_tree_built 1
source $sdc_prefix.flow.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M6
set margin $::env(HOLD_MARGIN)

# --------------------------------------------------------------------------
# Endpoint classes
# --------------------------------------------------------------------------

# Scan-in pins are timed in shift mode only, every other class in func.
proc endpoint_class {iterm} {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} { return macro }
    if {[string match *_stage* [$inst getName]]} { return synchronizer }
    if {[$master isSequential] || [string match SDF* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "SI"} { return scan_in }
        return data
    }
    return logic
}

proc is_hold_buffer {inst} {
    return [regexp {^(.*/)?hold[0-9]+$} [$inst getName]]
}

# --------------------------------------------------------------------------
# Buffers in place, by the class of the pins behind them
# --------------------------------------------------------------------------

# A chain of hold buffers is counted once, under the classes of the pins
# that it reaches.
set buffer_classes [dict create]
set hold_names {}
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    lappend hold_names [$inst getName]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [is_hold_buffer [$driver getInst]]} continue
    set pending [list $inst]
    set classes {}
    set count 0
    while {[llength $pending]} {
        set pending [lassign $pending current]
        incr count
        foreach iterm [[[$current findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_hold_buffer [$iterm getInst]]} {
                lappend pending [$iterm getInst]
            } else {
                lappend classes [endpoint_class $iterm]
            }
        }
    }
    dict incr buffer_classes [join [lsort -unique $classes] +] $count
}
puts "hold buffers: [llength $hold_names]"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $buffer_classes] {
    puts [format "  buffers  %-32s %6d" $key $count]
}

# --------------------------------------------------------------------------
# Misses without the buffers, per corner
# --------------------------------------------------------------------------

if {[llength $hold_names]} {
    remove_buffers {*}$hold_names
}
estimate_parasitics -placement
foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                   -group_path_count 200000 -endpoint_path_count 1]
    set counts [dict create]
    foreach path $paths {
        set pin [get_property $path endpoint]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
            set class port
        } else {
            # The database keeps the escapes of bus brackets in names
            set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
            if {$inst eq "NULL"} { set inst [$block findInst [get_full_name $cell]] }
            if {$inst eq "NULL"} {
                utl::error FLW 991 "instance [get_full_name $cell] not found in the database"
            }
            set class [endpoint_class [$inst findITerm [get_property $pin lib_pin_name]]]
        }
        dict incr counts $class
    }
    puts "endpoints under $margin ps of hold slack at $corner without the buffers: [llength $paths]"
    foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
        puts [format "  %-6s %-16s %6d" $corner $key $count]
    }
}
