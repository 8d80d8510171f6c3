# ==========================================================================
# cts_post.tcl  The grade's tree hook
# ==========================================================================

# The released tree hook (flow/cts_post.tcl), then the port registers'
# move to a near leaf stage of their own gate (flow/1ghz/port_leaves.tcl),
# after which the port register window is measured by `make port-window`.
source flow/cts_post.tcl
source flow/1ghz/port_leaves.tcl
utl::info FLW 994 "[port_leaf_move] port registers moved to a nearer leaf stage"
estimate_parasitics -placement
