# ==========================================================================
# weaken_recursion.tcl  Database with one slow recursion path
# ==========================================================================

set ::env(ONE_CORNER) slow
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/depth_completion.func.sdc
read_spef $::env(SPEF_FILE)

set db [ord::get_db]

# --------------------------------------------------------------------------
# Worst path into the chosen endpoints
# --------------------------------------------------------------------------

set pins [get_pins -hierarchical $::env(WEAK_PINS)]
if {![llength $pins]} {
    puts "FAIL  no pin matches $::env(WEAK_PINS)"
    exit 1
}
set path_end [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
if {$path_end eq ""} {
    puts "FAIL  no timing path ends at $::env(WEAK_PINS)"
    exit 1
}
set endpoint [get_full_name [$path_end pin]]
set slack [expr {[$path_end slack] / 1e-12}]

# The pins run back from the endpoint, through the launching register, into
# the clock tree, so the walk stops at the first register past the endpoint.
set cells {}
foreach pin [lrange [[$path_end path] pins] 1 end] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isSequential]} break
    if {[lsearch -exact $cells $inst] < 0} { lappend cells $inst }
}

# --------------------------------------------------------------------------
# Smallest RVT cell of the same function on every stage
# --------------------------------------------------------------------------

# Only the masters change, so the nets and the SPEF still match the copy.
set masters {}
foreach library [$db getLibs] {
    foreach master [$library getMasters] { lappend masters $master }
}
set size {^(.+?)x(p?[0-9]+(p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$}

set weakened 0
foreach inst $cells {
    if {![regexp $size [[$inst getMaster] getName] -> function]} continue
    set smallest ""
    foreach master $masters {
        if {![regexp $size [$master getName] -> other] || $other ne $function} continue
        if {![string match *_R [$master getName]]} continue
        set area [expr {[$master getWidth] * [$master getHeight]}]
        if {$smallest eq "" || $area < $smallest_area} {
            set smallest $master
            set smallest_area $area
        }
    }
    if {$smallest ne "" && $smallest ne [$inst getMaster] && [$inst swapMaster $smallest]} { incr weakened }
}
if {!$weakened} {
    puts "FAIL  no stage on the path to $endpoint could be weakened"
    exit 1
}
puts [format "%d of %d cells weakened on the path to %s (slack %.1f ps before)" \
    $weakened [llength $cells] $endpoint $slack]

write_db $::env(BAD_FILE)
