# ==========================================================================
# floorplan.mk  ORFS floorplan, macro, tap and grid settings
# ==========================================================================

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

CORE_WIDTH  ?= 160.974
CORE_HEIGHT ?= 257.58
CORE_OFFSET  = 2.16

export DIE_AREA  = 0 0 $(shell echo "$(CORE_WIDTH) + 2 * $(CORE_OFFSET)" | bc) $(shell echo "$(CORE_HEIGHT) + 2 * $(CORE_OFFSET)" | bc)
export CORE_AREA = $(CORE_OFFSET) $(CORE_OFFSET) $(shell echo "$(CORE_WIDTH) + $(CORE_OFFSET)" | bc) $(shell echo "$(CORE_HEIGHT) + $(CORE_OFFSET)" | bc)

# --------------------------------------------------------------------------
# Netlist clean-up
# --------------------------------------------------------------------------

# The stock floorplan runs setup repair without wires. On this netlist it
# stalled at -609 ps for over 2,000 moves, so the synthesis buffers are
# removed instead and timing is repaired in placement.
export REMOVE_ABC_BUFFERS = 1

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

export FLOORPLAN_NORTH_BAND    ?= 25.92
export FLOORPLAN_SOUTH_BAND    ?= 30.24
export FLOORPLAN_GUIDE_CHANNEL ?= 11.0
export FLOORPLAN_MOUTH_DEPTH   ?= 3.0

# The halo is cut out of the rows by the tap cell step. Instance halos are
# not set because the global placer misreads them and diverges.
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.08

# --------------------------------------------------------------------------
# Scan and power
# --------------------------------------------------------------------------

export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export PDN_TCL            = flow/pdn.tcl
