# ==========================================================================
# clock_report.tcl  Clock arrival and slew at one corner and mode
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(CORNER)
set mode     $::env(MODE)
set work     [file normalize $::env(WORK_FOLDER)]
set repo     [pwd]

set record_file [open $::env(RECORD_FILE) w]
proc record {args} {
    puts $::record_file [join $args]
    flush $::record_file
}

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

source $platform/liberty_suppressions.tcl

set process [dict create slow SS fast FF typical TT]
if {![dict exists $process $corner]} {
    error "unknown corner $corner"
}

set libraries {}
foreach vt {R L SL} {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                   SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $vt [dict get $process $corner]]
    }
}
# The macro has a typical view only, so it is read at every corner.
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib

define_corners $corner
foreach file $libraries {
    if {![file exists $file]} {
        error "library $file not found"
    }
    read_liberty -corner $corner $file
}

# --------------------------------------------------------------------------
# Database
# --------------------------------------------------------------------------

if {![file exists $::env(ODB_FILE)]} {
    error "database $::env(ODB_FILE) not found"
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# OpenSTA cannot read a transition limit back, so the limits on clocks and
# on the design are caught on their way in from set_max_transition.
set slew_limits {}
rename ::sta::set_slew_limit_clk  ::sta::report_set_slew_limit_clk
rename ::sta::set_slew_limit_cell ::sta::report_set_slew_limit_cell
proc ::sta::set_slew_limit_clk {clock edges path_type min_max slew} {
    if {$path_type eq "clk" && $min_max eq "max"} {
        dict lappend ::slew_limits [sta::get_name $clock] $slew
    }
    ::sta::report_set_slew_limit_clk $clock $edges $path_type $min_max $slew
}
proc ::sta::set_slew_limit_cell {cell min_max slew} {
    if {$min_max eq "max"} {
        dict lappend ::slew_limits "" $slew
    }
    ::sta::report_set_slew_limit_cell $cell $min_max $slew
}

set sdc_prefix constraints/depth_completion
if {[info exists ::env(SDC_PREFIX)] && $::env(SDC_PREFIX) ne ""} { set sdc_prefix $::env(SDC_PREFIX) }
set ::clock_tree_built 1
read_sdc $sdc_prefix.$mode.sdc
if {$::env(EXTRA_SDC) ne ""} {
    read_sdc $::env(EXTRA_SDC)
}

# With SE held at 1, OpenSTA disables the clock gate's rising CLK to GCLK
# arc, although the gate then passes the clock, and every gated register
# loses its arrival. scan_en reaches no other cell of the clock network,
# so its case analysis is lifted for the measurement.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

set clocks {core_clk HCLK}
foreach clock $clocks {
    if {[sta::find_clock $clock] eq "NULL"} {
        error "clock $clock is not defined in mode $mode"
    }
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

source $platform/setRC.tcl
if {$routed} {
    # Extraction runs in the session folder, so that any file it leaves
    # behind stays out of the checkout.
    cd $work
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $work/clock_report.spef
    read_spef $work/clock_report.spef
    cd $repo
    set parasitics extracted
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics estimated
}
record session $corner $mode $parasitics

# --------------------------------------------------------------------------
# Macro clock pins
# --------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set name [$inst getName]
    if {[[$inst findITerm clk] getNet] eq "NULL"} {
        record macro $name unconnected
        continue
    }
    set reached [lmap clock [get_property [get_pins $name/clk] clocks] { sta::get_name $clock }]
    record macro $name [expr {[llength $reached] ? [join $reached ,] : "none"}]
}

# --------------------------------------------------------------------------
# Sinks per clock
# --------------------------------------------------------------------------

set to_ps [expr {[sta::unit_scale time] / 1e-12}]
# An unreached pin reads -INF, which Tcl takes as a double.
set decimal {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$}
set clocked {}

foreach clock $clocks {
    set registers 0
    set macros 0
    set arrivals {}
    set worst_slew -1
    set worst_slew_pin ""
    foreach pin [sta::all_registers -clock_pins -clock $clock] {
        dict set clocked $pin 1
        set cell [[$pin instance] cell]
        if {[string match ICG* [$cell name]]} continue
        if {[$cell name] eq "fakeram_256x128"} {
            incr macros
        } else {
            incr registers
        }

        set name    [get_full_name $pin]
        set arrival [get_property $pin arrival_max_rise]
        set slew    [get_property $pin slew_max]
        if {![regexp $decimal $arrival] || ![regexp $decimal $slew]} {
            record nonnumeric $clock $name arrival=$arrival,slew=$slew
            continue
        }
        lappend arrivals [list [expr {$arrival * $to_ps}] $name]
        if {$slew * $to_ps > $worst_slew} {
            set worst_slew [expr {$slew * $to_ps}]
            set worst_slew_pin $name
        }
    }

    set gates 0
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
        set pin [get_pins [get_full_name $gate]/CLK]
        if {$clock in [lmap found [get_property $pin clocks] { sta::get_name $found }]} { incr gates }
    }

    set limits {}
    foreach key [list $clock ""] {
        if {[dict exists $slew_limits $key]} { lappend limits {*}[dict get $slew_limits $key] }
    }
    set limit [expr {[llength $limits] ? [format %.3f [expr {[tcl::mathfunc::min {*}$limits] / 1e-12}]] : "none"}]
    record clock $clock $registers $macros $gates $limit

    if {![llength $arrivals]} continue
    set arrivals [lsort -real -index 0 $arrivals]
    set total 0.0
    foreach entry $arrivals { set total [expr {$total + [lindex $entry 0]}] }
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    record insertion $clock [format "%.3f %.3f %.3f" $earliest [expr {$total / [llength $arrivals]}] $latest] \
        $earliest_pin $latest_pin
    record slew $clock [format %.3f $worst_slew] $worst_slew_pin
}

# --------------------------------------------------------------------------
# Registers off both clocks
# --------------------------------------------------------------------------

foreach pin [sta::all_registers -clock_pins] {
    if {[dict exists $clocked $pin]} continue
    set cell [[[$pin instance] cell] name]
    if {[string match ICG* $cell] || $cell eq "fakeram_256x128"} continue
    record unclocked [get_full_name $pin]
}

record end
close $record_file
