# ==========================================================================
# config.mk  ORFS design settings for the 1.0 GHz grade
# ==========================================================================

include flow/config.mk

# --------------------------------------------------------------------------
# Constraints and synthesis
# --------------------------------------------------------------------------

export SDC_FILE               = constraints/1ghz/depth_completion_1ghz.flow.sdc
export BLOCK_SDC_FILE         = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000
