# ==========================================================================
# swap_scan_inputs.tcl  Swap the scan inputs of two flops on one chain
# ==========================================================================

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set chain  $::env(SCAN_CHAIN)
set first  $::env(FIRST_POSITION)
set second $::env(SECOND_POSITION)

# Scan inputs reached from a net, through buffers added by repair
proc scan_inputs {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            }
        }
    }
    return $found
}

# --------------------------------------------------------------------------
# Chain walk from scan_in
# --------------------------------------------------------------------------

set port [$block findBTerm "scan_in\[$chain\]"]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL  scan_in\[$chain\] not found or open"
    exit 1
}
set net [$port getNet]
set pins {}
while {[llength $pins] <= $second} {
    set inputs [scan_inputs $net]
    if {[llength $inputs] != 1} {
        puts "FAIL  chain $chain has [llength $inputs] scan inputs after [llength $pins] flops"
        exit 1
    }
    set pin [lindex $inputs 0]
    lappend pins $pin
    set net [[[$pin getInst] findITerm QN] getNet]
    if {$net eq "NULL"} {
        puts "FAIL  chain $chain is open after [llength $pins] flops"
        exit 1
    }
}

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------

set first_pin  [lindex $pins $first]
set second_pin [lindex $pins $second]
set first_net  [$first_pin getNet]
set second_net [$second_pin getNet]
$first_pin disconnect
$second_pin disconnect
$first_pin connect $second_net
$second_pin connect $first_net
puts "chain $chain: swapped SI of flop $first ([[$first_pin getInst] getName]) and flop $second\
    ([[$second_pin getInst] getName])"

write_db $::env(BAD_FILE)
