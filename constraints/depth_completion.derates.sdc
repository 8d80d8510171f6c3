# ==========================================================================
# depth_completion.derates.sdc  On-chip variation derates
# ==========================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The fakeram has a typical view only, read at both corners, so its own
# arcs carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
