# ==========================================================================
# extract_spef.tcl  Extraction of a routed database, in a session of its own
# ==========================================================================

# Reads ODB_FILE, extracts it as the flow's final report does and writes
# SPEF_FILE. The extractor orders every wire that it reads, clock nets'
# included, so a stage that must keep the clock wires as the base wrote
# them extracts in this separate session and reads the SPEF. On F17-ECO4's
# first last stage, an extraction in the stage's own session rewrote the
# wire code of 4,498 clock nets, and the ECO comparison failed on them.

set ::env(CORNER_LIST) slow
source flow/setup.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
