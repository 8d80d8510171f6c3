# ==========================================================================
# cts.mk  ORFS clock tree, routing and final settings
# ==========================================================================

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# SLVT buffers only, since RVT stages put the 199 um trunk over the insertion
# cap. Clusters of 30 sinks within 50 um gave the lowest spread of F6, and
# two levels of clustering cut the latest leaves of F9 by 50 ps.
# The builder's repair of long clock wires runs after its balance, and in
# F12 the registers behind one of its four buffers were the latest of the
# tree (361 ps at SS). Without it (F13a) one cluster net took 362 ps at FF,
# and hold repair after the tree doubled to 16,085 buffers, so it stays.
CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
              BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
#
# The builder buffers its own long wires every 60 um: on the F13 placement
# that took the mean register clock arrival from 321.6 to 310.5 ps and the
# hold buffers after the tree from 13,367 to 12,399 (tree stage estimates).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list "$(CTS_BUFFERS)" -root_buf BUFx24_ASAP7_75t_SL \
                  -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
                  -sink_clustering_levels 2 -distance_between_buffers 60

export PRE_CTS_TCL            = flow/cts_pre.tcl
export POST_CTS_TCL           = flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 20

# F12 ended 0.7 ps short of setup at two endpoints after global routing
# judged them met, and sign-off's extraction reads a few ps off the
# global-route estimate. The repairs after the tree and after global
# routing aim 10 ps past zero.
export SETUP_SLACK_MARGIN     = 10

# --------------------------------------------------------------------------
# Routing and final views
# --------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = flow/grt_pre.tcl
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# Global routing keeps clock nets that drive no register (the trunk and
# every net down to the leaf stages) on M6 and M7 (set in grt_pre.tcl), at 12 ohm/um against
# 19 to 20 on M4 and M5. In F14 those nets ran on M4 and M5 and gave about
# 90 ps of wire delay on the path to the latest register at SS.
export MIN_CLK_ROUTING_LAYER = M6
export POST_GLOBAL_ROUTE_TCL = flow/supplies.tcl
export PRE_FINAL_REPORT_TCL  = flow/final_pre.tcl
