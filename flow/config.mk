# ==========================================================================
# config.mk  ORFS design settings for depth_completion
# ==========================================================================

export DESIGN_NAME     = depth_completion
export DESIGN_NICKNAME = depth_completion
export PLATFORM        = asap7

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

RTL_DIR ?= rtl

export VERILOG_FILES      = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = constraints/depth_completion.flow.sdc

# SDC_FILE is unset by the time the clock tree hook runs
export BLOCK_SDC_FILE = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

export ASAP7_USE_VT            = RVT LVT SLVT
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1122

# The stock FAx1/HAxp5 adder map and the preliminary ABC pass make slow
# arithmetic on ASAP7. The area script maps for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 1

# --------------------------------------------------------------------------
# Later stages
# --------------------------------------------------------------------------

include flow/floorplan.mk
include flow/place.mk
include flow/cts.mk
