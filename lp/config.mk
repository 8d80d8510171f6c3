# ==========================================================================
# config.mk  ORFS design settings for the low-power derivative
# ==========================================================================

include flow/config.mk

# The derivative's own tree hook, so that the released stamps keep theirs
export POST_CTS_TCL = lp/cts_post.tcl
