# ==========================================================================
# place.mk  ORFS placement settings
# ==========================================================================

export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = flow/pins.tcl
export POST_GLOBAL_PLACE_TCL         = flow/supplies.tcl
export POST_RESIZE_TCL               = flow/supplies.tcl

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
