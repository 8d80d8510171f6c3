# ==========================================================================
# slew_split.tcl  Loads of a long net split behind buffers
# ==========================================================================

# The loads of NET are sorted along the net's longer side and cut into
# groups of at most GROUP loads, each behind its own buffer CELL at the
# group's centre. Returns the buffers inserted. The closure rounds split
# nets in the same way in flow/closure.tcl, which stays as the frozen base
# ran it.
proc split_net_loads {net group cell} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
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
    if {[llength $loads] < 4} { return 0 }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set groups [expr {int(ceil([llength $loads] / double($group)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set inserted 0
    for {set start 0} {$start < [llength $loads]} {incr start $size} {
        set part [lrange $loads $start [expr {$start + $size - 1}]]
        set cx 0.0
        set cy 0.0
        foreach load $part {
            set cx [expr {$cx + [lindex $load 1]}]
            set cy [expr {$cy + [lindex $load 2]}]
        }
        set cx [expr {$cx / [llength $part] / double($dbu)}]
        set cy [expr {$cy / [llength $part] / double($dbu)}]
        insert_buffer -load_pins [lmap load $part {lindex $load 0}] -buffer_cell $cell \
            -location [list $cx $cy] -buffer_name slew_last -net_name slew_last_net
        incr inserted
    }
    return $inserted
}

# Nets of the pins whose slew misses the current limit, by name
proc slew_violator_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set nets {}
    foreach line [split $text "\n"] {
        if {[string first VIOLATED $line] < 0} continue
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            utl::error FLW 4111 "slew report line not understood: $line"
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            utl::warn FLW 4110 "slew miss at $name, which is not an instance pin, is not split"
            continue
        }
        lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
    return [lsort -unique $nets]
}
