# ==========================================================================
# supplies.tcl  Connect supply pins of newly added cells
# ==========================================================================

# Buffers from placement, repair and the clock tree come without supply
# connections until the rules stored by the grid step are applied again.
global_connect
