# ==========================================================================
# cell_masters.tcl  Instance names and masters of a database
# ==========================================================================

# Reads ODB_FILE and writes one line "instance master" for each instance
# to MASTERS_FILE, sorted by name. The threshold swap reads the base's list
# to tell which cells a swap adds to the ECO's count of changes.

read_db $::env(ODB_FILE)
set lines {}
foreach inst [[ord::get_db_block] getInsts] {
    lappend lines "[$inst getName] [[$inst getMaster] getName]"
}
if {![llength $lines]} { error "no instance in $::env(ODB_FILE)" }
set handle [open $::env(MASTERS_FILE).new w]
puts $handle [join [lsort $lines] \n]
close $handle
file rename -force $::env(MASTERS_FILE).new $::env(MASTERS_FILE)
puts "cell_masters: [llength $lines] instances written to $::env(MASTERS_FILE)"
