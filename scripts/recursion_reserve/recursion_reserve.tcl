# ==========================================================================
# recursion_reserve.tcl  Recursion endpoint slack at SS
# ==========================================================================

set record_file [open $::env(RECORD_FILE) w]
proc record {args} {
    puts $::record_file [join $args]
    flush $::record_file
}

# --------------------------------------------------------------------------
# Libraries, database and parasitics
# --------------------------------------------------------------------------

set ::env(ONE_CORNER) slow
source flow/setup.tcl

set sdc_prefix constraints/depth_completion
if {[info exists ::env(SDC_PREFIX)] && $::env(SDC_PREFIX) ne ""} { set sdc_prefix $::env(SDC_PREFIX) }
set ::clock_tree_built 1
read_sdc $sdc_prefix.func.sdc

if {![file exists $::env(SPEF_FILE)]} {
    error "parasitics $::env(SPEF_FILE) not found"
}
read_spef $::env(SPEF_FILE)
record session slow func

# A SPEF of another database leaves the nets unannotated and the slack
# optimistic, so the driver of every endpoint net is looked up here.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated_text [sta::redirect_string_end]
set unannotated {}
foreach line [split $unannotated_text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match Found* $line]} continue
    dict set unannotated $line 1
}
record unannotated [dict size $unannotated]

# --------------------------------------------------------------------------
# Endpoints
# --------------------------------------------------------------------------

set endpoints {}
# The second revision's clip select lands on the best stage, whose state
# and edge feed the recursion, so those registers are held to the reserve
# as well.
foreach pin [get_pins -hierarchical {u_lane*/result_*/D u_lane*/best_*/D}] {
    if {[regexp {^u_lane(\d+)/(result_distance|result_tag|best_state|best_edge)\[\d+\]} [get_full_name $pin] -> lane group]} {
        lappend endpoints [list $group $lane $pin]
    }
}

# Bits that the line buffer never reads back are tied off and have no
# setup check, so they are counted apart.
proc tied {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} { return 1 }
    }
    return 0
}

set macros 0
foreach macro [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *] {
    incr macros
    set lane none
    regexp {^u_lane(\d+)/} [get_full_name $macro] -> lane
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {![string match {wd_in\[*} [get_property $pin lib_pin_name]]} continue
        if {[tied $pin]} {
            record tied $lane [get_full_name $pin]
        } else {
            lappend endpoints [list write_data $lane $pin]
        }
    }
}
record macros $macros

# --------------------------------------------------------------------------
# Slack
# --------------------------------------------------------------------------

set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set decimal {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$}

foreach entry $endpoints {
    lassign $entry group lane pin
    set slack [get_property $pin slack_max]
    if {[regexp $decimal $slack]} {
        set slack [format %.3f [expr {$slack * $to_ps}]]
    }
    set annotated no
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
        set annotated yes
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {[dict exists $unannotated [get_full_name $driver]]} { set annotated no }
        }
    }
    record endpoint $group $lane $slack $annotated [get_full_name $pin]
}

record end
close $record_file
