# ==========================================================================
# ci_checks.tcl  Constraint, macro and supply checks after placement
# ==========================================================================

set ::env(ODB_FILE) $::env(RESULTS_DIR)/3_3_place_gp.odb
source flow/setup.tcl

set failures 0
proc verdict {name problems} {
    if {$problems} {
        puts "FAIL  $name: $problems"
        incr ::failures
    } else {
        puts "PASS  $name"
    }
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# SDC_PREFIX names another flow's constraints, such as a speed grade's
set sdc_prefix constraints/depth_completion
if {[info exists ::env(SDC_PREFIX)]} { set sdc_prefix $::env(SDC_PREFIX) }

# Every warning while the SDC is read counts, so a pattern that matches
# nothing fails here.
set ::sdc_warnings 0
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
    incr ::sdc_warnings
    ::sta::sta_warn_plain $id $message
}
read_sdc $sdc_prefix.flow.sdc
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn
verdict "SDC read without warnings" $::sdc_warnings

estimate_parasitics -placement
# check_setup returns 1 when nothing was found
set clean [check_setup -verbose]
verdict "check_setup" [expr {!$clean}]

# Unconstrained paths fall in a group of their own, with infinite slack.
# The clock network is listed there too, ending on clock pins, and so are
# macro read data bits that drive nothing.
set block [ord::get_db_block]
sta::redirect_string_begin
report_checks -unconstrained -path_delay max -format end -path_group unconstrained -group_path_count 1000000
set endpoints [sta::redirect_string_end]
set unconstrained 0
foreach line [regexp -all -inline -line {^.*\sINF\s.*$} $endpoints] {
    if {[regexp {/(CLK|clk) \(} $line]} continue
    set iterm [$block findITerm [lindex $line 0]]
    if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} continue
    }
    if {$unconstrained < 10} { puts "  $line" }
    incr unconstrained
}
verdict "report_checks -unconstrained" $unconstrained

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr floating
        }
    }
}
verdict "supply pins connected" $floating

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# Standard cells are only globally placed here, so they are removed from
# this session and check_placement and check_power_grid judge the macros,
# taps and grid alone.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    odb::dbInst_destroy $inst
}
set macro_issues [catch {check_placement -verbose} message]
if {$macro_issues} { puts "  $message" }
verdict "macro placement" $macro_issues

# The grid is checked on what remains, macros and taps, whose supply pins
# must all reach it.
foreach net {VDD VSS} {
    set grid_error [catch {check_power_grid -net $net} message]
    if {$grid_error} { puts "  $message" }
    verdict "power grid $net" $grid_error
}

if {$failures} {
    puts "ci-place: $failures checks failed"
    exit 1
}
puts "ci-place: all checks passed"
