# ==========================================================================
# views.tcl  Hand-off views of one revision
# ==========================================================================

set step    $::env(VIEW_STEP)
set view    $::env(VIEW_NAME)
set corners {slow fast typical}
if {$step ni {lef sdc liberty check}} { error "VIEW_STEP is $step, not one of lef, sdc, liberty or check" }

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------

if {$step eq "lef"} {
    read_db $::env(ODB_FILE)
    write_abstract_lef -bloat_occupied_layers $view.lef
}

# --------------------------------------------------------------------------
# Constraints of one mode
# --------------------------------------------------------------------------

# The port budgets pick their reference register with every corner loaded,
# so that one file serves all three. The parasitics go in first, since the
# pick reads the clock arrivals.
if {$step eq "sdc"} {
    set ::env(CORNER_LIST) $corners
    source flow/setup.tcl
    foreach corner $corners { read_spef -corner $corner ${view}_$corner.spef }

    set ::clock_tree_built 1
    read_sdc constraints/depth_completion.$::env(VIEW_MODE).sdc
    write_sdc -no_timestamp ${view}_$::env(VIEW_MODE).sdc
}

# --------------------------------------------------------------------------
# Timing model of one corner
# --------------------------------------------------------------------------

# MODEL_SDC is the func view without its set_driving_cell lines, because
# write_timing_model adds the clock port's driver to every arc.
if {$step eq "liberty"} {
    set corner $::env(ONE_CORNER)
    source flow/setup.tcl
    read_sdc $::env(MODEL_SDC)
    read_spef ${view}_$corner.spef
    report_parasitic_annotation

    write_timing_model -library_name [file tail $view]_$corner -cell_name depth_completion ${view}_$corner.lib
}

# --------------------------------------------------------------------------
# Read-back check
# --------------------------------------------------------------------------

if {$step eq "check"} {
    set failed 0
    proc result {ok text} {
        puts "[expr {$ok ? "PASS" : "FAIL"}]  $text"
        if {!$ok} { incr ::failed }
    }

    define_corners {*}$corners
    set shapes {}
    set bits {}
    foreach corner $corners {
        set library [file tail $view]_$corner
        read_liberty -corner $corner ${view}_$corner.lib
        set cell [get_lib_cells -quiet $library/depth_completion]
        result [llength $cell] "$corner: cell depth_completion in library $library"
        if {![llength $cell]} continue

        set bits {}
        set clocks {}
        foreach port [get_lib_pins $library/depth_completion/*] {
            if {[$port is_bus]} continue
            lappend bits [get_name $port]
            if {[get_property $port is_clock]} { lappend clocks [get_name $port] }
        }
        result [expr {[lsort $clocks] eq {HCLK core_clk}}] "$corner: clock pins [lsort $clocks]"

        set roles {}
        foreach arcs [$cell timing_arc_sets] { dict incr roles [$arcs role] }
        foreach role {setup hold {Reg Clk to Q} {min clock tree path} {max clock tree path}} {
            set count [expr {[dict exists $roles $role] ? [dict get $roles $role] : 0}]
            result [expr {$count > 0}] "$corner: $count arcs of type $role"
        }
        lappend shapes [lsort -stride 2 $roles]
    }
    result [expr {[llength [lsort -unique $shapes]] == 1}] "the three corners have the same arcs"

    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
    read_lef $view.lef
    set master [[ord::get_db] findMaster depth_completion]
    result [expr {$master ne "NULL"}] "macro depth_completion in [file tail $view].lef"
    if {$master ne "NULL"} {
        set pins {}
        set supplies {}
        foreach term [$master getMTerms] {
            lappend pins [$term getName]
            if {[$term getSigType] in {POWER GROUND}} { lappend supplies [$term getName] }
        }
        set micron [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
        puts "      size [expr {[$master getWidth] / $micron}] x [expr {[$master getHeight] / $micron}] um"
        result [expr {[lsort $pins] eq [lsort $bits]}] "[llength $pins] pins, the same as in the Liberty"
        result [expr {[lsort $supplies] eq {VDD VSS}}] "supply pins [lsort $supplies]"
        result [expr {[llength [$master getObstructions]] > 0}] "[llength [$master getObstructions]] obstructions"
    }

    if {$failed} { error "$failed checks of [file tail $view] failed" }
}
