# ==========================================================================
# grt_pre.tcl  Clock layers and bounded hold repair at global route
# ==========================================================================

# The layer ranges are stored at the floorplan stage, so the clock range
# of cts.mk is set here again for the routing of the built tree.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The hold repair after global routing stalled at one endpoint in F10 to
# F12 (3,250 iterations and 3,000 buffers with the worst slack unchanged),
# and its iteration limit does not apply to hold. Setup is repaired first,
# then hold with at most 2% of the instances added as buffers, and what is
# left is mended after detailed routing.
#
# Hold is repaired here without margin, so only paths that miss on the
# global route's estimate get buffers. With the tree stage's 20 ps, F14
# added 1,698 buffers here and still ended 1.5 ps short after detailed
# routing, which the timing closure rounds mend on the extraction.
if {[info commands orfs_repair_timing_helper] eq ""} {
    rename repair_timing_helper orfs_repair_timing_helper
}
proc repair_timing_helper {args} {
    if {[llength $args]} {
        return [orfs_repair_timing_helper {*}$args]
    }
    orfs_repair_timing_helper -setup
    # Reaching the buffer limit is reported as an error (RSZ-0060) after
    # the buffers are in, so it ends the repair and not the stage.
    if {[catch {orfs_repair_timing_helper -hold -hold_margin 0 -max_buffer_percent 2} message]} {
        utl::warn FLW 990 "hold repair stopped: $message"
    }
}
