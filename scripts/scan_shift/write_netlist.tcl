# ==========================================================================
# write_netlist.tcl  Netlist of a database for the scan shift check
# ==========================================================================

read_db $::env(ODB_FILE)
if {[ord::get_db_block] eq "NULL"} {
    puts "FAIL  no block in $::env(ODB_FILE)"
    exit 1
}
write_verilog $::env(NETLIST_FILE)
