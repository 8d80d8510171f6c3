# ==========================================================================
# cts.mk  ORFS clock tree, routing and final settings
# ==========================================================================

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

export PRE_CTS_TCL            = flow/cts_pre.tcl
export POST_CTS_TCL           = flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 20

# --------------------------------------------------------------------------
# Routing and final views
# --------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export POST_GLOBAL_ROUTE_TCL = flow/supplies.tcl
export PRE_FINAL_REPORT_TCL  = flow/final_pre.tcl
