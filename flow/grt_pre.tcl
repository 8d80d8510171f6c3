# ==========================================================================
# grt_pre.tcl  Iteration cap on repair after global routing
# ==========================================================================

# The hold repair after global routing stalled at one endpoint for 3,250
# iterations in F10 and 1,000 in F11, with the total slack unchanged. It is
# capped here, and what is left is mended after detailed routing.
if {[info commands orfs_repair_timing_helper] eq ""} {
    rename repair_timing_helper orfs_repair_timing_helper
}
proc repair_timing_helper {args} {
    orfs_repair_timing_helper {*}$args -max_iterations 1500
}
