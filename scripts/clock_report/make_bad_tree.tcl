# ==========================================================================
# make_bad_tree.tcl  Copy of a database with a damaged clock tree
# ==========================================================================

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set db    [ord::get_db]

# odb keeps the escapes that the timing reports drop, so instances are
# looked up by their report spelling.
proc find_instance {block name} {
    foreach inst [$block getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} { return $inst }
    }
    return NULL
}

# --------------------------------------------------------------------------
# Buffer detour on one register
# --------------------------------------------------------------------------

set flop [find_instance $block $::env(DETOUR_FLOP)]
if {$flop eq "NULL"} {
    puts "FAIL  register $::env(DETOUR_FLOP) not found"
    exit 1
}
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
if {$net eq "NULL"} {
    puts "FAIL  register $::env(DETOUR_FLOP) has no clock net"
    exit 1
}

# The chain is stacked on the register, so its wires are short and the
# added delay is nearly all cell delay.
set master [$db findMaster BUFx2_ASAP7_75t_R]
lassign [$flop getLocation] x y
$clock_pin disconnect
for {set index 0} {$index < $::env(DETOUR_BUFFERS)} {incr index} {
    set buffer [odb::dbInst_create $block $master clock_detour_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_detour_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "clock of $::env(DETOUR_FLOP) moved behind $::env(DETOUR_BUFFERS) buffers"

# --------------------------------------------------------------------------
# Macro clock pin taken off
# --------------------------------------------------------------------------

if {$::env(UNTAP_MACRO) ne ""} {
    set macro [find_instance $block $::env(UNTAP_MACRO)]
    if {$macro eq "NULL"} {
        puts "FAIL  macro $::env(UNTAP_MACRO) not found"
        exit 1
    }
    [$macro findITerm clk] disconnect
    puts "clock pin of $::env(UNTAP_MACRO) disconnected"
}

write_db $::env(BAD_FILE)
