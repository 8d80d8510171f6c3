# ==========================================================================
# class_slack.tcl  Worst setup slack by path class at SS
# ==========================================================================

set ::env(ONE_CORNER) slow
source flow/setup.tcl

# The port budgets pick their reference register from the clock arrivals,
# so the parasitics go in ahead of the constraints. A database that is not
# routed yet is timed on the placement estimate (SPEF_FILE=placement).
if {$::env(SPEF_FILE) eq "placement"} {
    estimate_parasitics -placement
} elseif {[file exists $::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
} else {
    error "parasitics $::env(SPEF_FILE) not found"
}
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)

set to_ps  [expr {[sta::unit_scale time] / 1e-12}]
set period [expr {[get_property [get_clocks core_clk] period] * $to_ps}]
set report [open $::env(REPORT_FILE) w]
puts $report [format "period core_clk %.1f ps, SDC %s" $period $::env(CLASS_SDC)]

# --------------------------------------------------------------------------
# Register endpoints by stage
# --------------------------------------------------------------------------

# Each lane's registers carry their stage in their name, so endpoints are
# grouped by lane and by the stage of the register that they load.
set stage_patterns {
    recursion   {^u_lane(\d)/result_}
    best        {^u_lane(\d)/best_}
    cost        {^u_lane(\d)/(delta|weight|cost|pick)_}
    window      {^u_lane(\d)/(window|input)_}
    input_skid  {^u_lane(\d)/u_input_skid/}
    confidence  {^u_lane(\d)/(level|blend)_}
    output_skid {^u_lane(\d)/u_output_skid/}
    line_buffer {^u_lane(\d)/u_line_buffer/}
    lane_other  {^u_lane(\d)/}
    register    {^u_register_file/()}
    crossing    {^u_config_crossing/()}
    sequencer   {^u_pass_sequencer/()}
    top_other   {^()}
}

proc keep_worst {key slack path} {
    global worst
    if {![info exists worst($key)] || $slack < [lindex $worst($key) 0]} {
        set worst($key) [list $slack $path]
    }
}

set decimal {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$}
foreach pin [get_pins -hierarchical */D] {
    set slack [get_property $pin slack_max]
    if {![regexp $decimal $slack]} continue
    set name [get_full_name $pin]
    foreach {class pattern} $stage_patterns {
        if {[regexp $pattern $name -> lane]} {
            keep_worst "$class $lane" [expr {$slack * $to_ps}] $name
            break
        }
    }
}

# --------------------------------------------------------------------------
# Line-buffer macros
# --------------------------------------------------------------------------

proc worst_path {args} {
    set ends [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return {} }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    if {![regexp $::decimal $slack]} { return {} }
    set from [get_full_name [get_property $end startpoint]]
    set to   [get_full_name [get_property $end endpoint]]
    return [list [expr {$slack * $::to_ps}] "$from -> $to"]
}

foreach lane {0 1 2 3} {
    set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x128" u_lane$lane/*]
    set inputs  [get_pins -of_objects $macros -filter "direction == input"]
    set outputs [get_pins -of_objects $macros -filter "direction == output"]
    foreach {class option pins} [list sram_write -to $inputs sram_read -from $outputs] {
        set found [worst_path $option $pins]
        if {[llength $found]} { keep_worst "$class $lane" {*}$found }
    }
}

# --------------------------------------------------------------------------
# Stream ports and crossings
# --------------------------------------------------------------------------

foreach lane {0 1 2 3} {
    set inputs  [get_ports "s_axis${lane}_tdata* s_axis${lane}_tvalid s_axis${lane}_tlast s_axis${lane}_tuser m_axis${lane}_tready"]
    set outputs [get_ports "m_axis${lane}_tdata* m_axis${lane}_tvalid m_axis${lane}_tlast m_axis${lane}_tuser s_axis${lane}_tready"]
    foreach {class option ports} [list stream_in -from $inputs stream_out -to $outputs] {
        set found [worst_path $option $ports]
        if {[llength $found]} { keep_worst "$class $lane" {*}$found }
    }
}

foreach {class from to} {hclk_to_core HCLK core_clk core_to_hclk core_clk HCLK} {
    set found [worst_path -from [get_clocks $from] -to [get_clocks $to]]
    if {[llength $found]} { keep_worst "$class -" {*}$found }
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

# A register class keeps only its worst endpoint, so its path is found here
foreach key [lsort [array names worst]] {
    lassign $worst($key) slack path
    lassign $key class lane
    if {[string first " -> " $path] < 0} {
        set found [worst_path -to [get_pins $path]]
        if {[llength $found]} { set path [lindex $found 1] }
    }
    puts $report [format "%-12s %-2s %9.1f  %s" $class $lane $slack $path]
}
puts $report end
close $report

# --------------------------------------------------------------------------
# Worst paths in full
# --------------------------------------------------------------------------

# PATHS_FILE, when set, takes the five worst setup paths of each path group
# in full, one for each endpoint, for the run records.
if {[info exists ::env(PATHS_FILE)] && $::env(PATHS_FILE) ne ""} {
    sta::redirect_file_begin $::env(PATHS_FILE)
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
        -fields {fanout cap slew} -digits 1
    sta::redirect_file_end
}
