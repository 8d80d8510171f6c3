# ==========================================================================
# held_check.tcl  Routing check of one strip, nets to route again
# ==========================================================================

# Checks strip HELD_STRIP of HELD_STRIPS (columns of the die, 1 um of
# overlap) of HELD_INPUT with every net in place, writes the router's
# report to HELD_REPORT, the signal nets of its markers between two nets
# to HELD_NETS, and each such marker's layer and box to HELD_ZONES. The
# whole die in one check took 35 GB, a sixth of it about 16 GB. A marker
# on one net alone is left out, since sign-off reads the wires back from a
# DEF, where the path segments that it comes from are merged.

read_db $::env(HELD_INPUT)
source flow/hold_clocks.tcl
set block [ord::get_db_block]

set die [$block getDieArea]
set strips $::env(HELD_STRIPS)
set strip $::env(HELD_STRIP)
set width [expr {[$die dx] / double($strips)}]
set overlap [$block getDbUnitsPerMicron]
set x1 [expr {max([$die xMin], int([$die xMin] + $strip * $width) - $overlap)}]
set x2 [expr {min([$die xMax], int([$die xMin] + ($strip + 1) * $width) + $overlap)}]
drt::check_drc -box [list $x1 [$die yMin] $x2 [$die yMax]] -output_file $::env(HELD_REPORT) \
    -marker_name held_check

set nets [dict create]
set zones {}
set pairs 0
set single 0
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(HELD_REPORT)]
while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs: (.*)$} $line -> sources]} continue
    if {[gets $file line] < 0 || ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
            $line -> x1 y1 x2 y2 layer]} {
        utl::error FLW 3010 "no marker box after '$sources' in $::env(HELD_REPORT)"
    }
    set names {}
    foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} { lappend names $name }
    }
    set names [lsort -unique $names]
    if {[llength $names] < 2} {
        incr single
        continue
    }
    incr pairs
    lappend zones [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]]
    foreach name $names {
        # The report leaves the brackets of some names unescaped
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set name [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
            set net [$block findNet $name]
        }
        if {$net eq "NULL"} { utl::error FLW 3004 "marker source $name is no net of the block" }
        if {![$net isSpecial] && ![clock_net $net]} { dict set nets $name 1 }
    }
}
close $file

set file [open $::env(HELD_NETS) w]
foreach name [dict keys $nets] { puts $file $name }
close $file
set file [open $::env(HELD_ZONES) w]
foreach zone $zones { puts $file $zone }
close $file
utl::info FLW 3005 "strip $strip: $pairs markers between two nets, $single on one net, [dict size $nets] signal nets to route again"
