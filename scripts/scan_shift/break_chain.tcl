# ==========================================================================
# break_chain.tcl  Swap the scan inputs of two chained flops
# ==========================================================================

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# The netlist drops the escapes that odb keeps in names, so flops are
# looked up by their netlist spelling.
foreach inst [$block getInsts] {
    set by_name([string map {\\ {}} [$inst getName]]) $inst
}

set pins {}
foreach name [list $::env(FIRST_FLOP) $::env(SECOND_FLOP)] {
    if {![info exists by_name($name)]} {
        puts "FAIL  flop $name not found"
        exit 1
    }
    lappend pins [$by_name($name) findITerm SI]
}

lassign $pins first second
set first_net  [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "swapped SI of $::env(FIRST_FLOP) ([$first_net getName]) and $::env(SECOND_FLOP) ([$second_net getName])"

write_db $::env(BAD_FILE)
