# ==========================================================================
# views.tcl  Hand-off timing view for one corner
# ==========================================================================

source flow/setup.tcl
set results $::env(RESULTS_DIR)
set corner  $::env(ONE_CORNER)

set ::clock_tree_built 1
read_sdc constraints/depth_completion.func.sdc
read_spef $results/6_final.spef

# The top times its own drivers, and a model counts the port driver into
# every arc, so the inputs are taken as ideal here.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS_DIR)
write_timing_model -scene $corner $::env(VIEWS_DIR)/depth_completion_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/depth_completion.lef
}
