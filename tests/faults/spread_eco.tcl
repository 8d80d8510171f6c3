# ==========================================================================
# spread_eco.tcl  ECO database with changes spread over the core
# ==========================================================================

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set db    [ord::get_db]

# Every SPREAD_STEP-th standard cell takes the other threshold of its
# function, so the ECO touches cells far outside the change it carries.
set step $::env(SPREAD_STEP)
set index 0
set changed 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $name -> function vt]} continue
    if {[incr index] % $step} continue
    set other [$db findMaster ${function}_ASAP7_75t_[expr {$vt eq "R" ? "L" : "R"}]]
    if {$other ne "NULL" && [$inst swapMaster $other]} { incr changed }
}
if {!$changed} {
    puts "FAIL  no cell changed"
    exit 1
}
puts "$changed cells changed threshold"

write_db $::env(BAD_FILE)
