# ==========================================================================
# layout.mk  Second revision's layout by functional ECO
# ==========================================================================

# Included by the top Makefile after eco/patch.mk, whose ECO_DIR holds
# the patched RTL.
ECO_BASE_RESULTS  = $(WORK)/results/asap7/depth_completion/closure
ECO_SYNTH_RESULTS = $(WORK)/results/asap7/depth_completion/eco_synth
ECO_ROUTE_RESULTS = $(WORK)/results/asap7/depth_completion/eco_route
ECO_RESULTS       = $(WORK)/results/asap7/depth_completion/eco
ECO_TRIAL_RESULTS = $(WORK)/results/asap7/depth_completion/eco_trial
ECO_NETLIST       = $(ECO_SYNTH_RESULTS)/1_2_yosys.v
ECO_SCRIPTS       = eco/clip_eco.tcl flow/hold_clocks.tcl flow/held_patches.tcl flow/pin_clearance.tcl flow/setup.tcl \
                    scripts/eco_compare/netlist_diff.py scripts/eco_compare/spef_filter.py

.PHONY: eco-synth eco-layout eco-trial eco-compare

eco-synth: $(ECO_NETLIST)
eco-layout: $(ECO_RESULTS)/6_final.odb
eco-trial: $(ECO_TRIAL_RESULTS)/6_0_eco_trial.odb

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------

$(STAMPS)/eco_synth.sha: $(ECO_DIR)/rtl.done FORCE
	$(call stamp,$(ECO_DIR)/rtl.sha $(SDC_FILES) flow/config.mk,$(DONT_USE_EARLY))

$(STAMPS)/eco.sha: $(STAMPS)/eco_synth.sha FORCE
	$(call stamp,$< $(ECO_SCRIPTS),)

$(STAMPS)/eco_repair.sha: $(STAMPS)/eco.sha FORCE
	$(call stamp,$< flow/closure.tcl flow/hold_clocks.tcl flow/held_patches.tcl,)

# --------------------------------------------------------------------------
# Synthesis of the patched RTL
# --------------------------------------------------------------------------

# The base's settings, in a flow variant of its own. Only the netlist is
# needed, since the ECO copies its logic into the base's layout.
$(ECO_NETLIST): $(STAMPS)/eco_synth.sha
	$(ORFS) FLOW_VARIANT=eco_synth RTL_DIR=$(ECO_DIR)/rtl DONT_USE_CELLS="$(DONT_USE_EARLY)" \
	    do-yosys-canonicalize do-yosys
	test -s $@

# --------------------------------------------------------------------------
# ECO on the frozen base
# --------------------------------------------------------------------------

# Variant $(1) from the base's routed database, with the settings $(2).
# OpenROAD reads its script as it runs, so the variant runs a copy of it.
define eco_run
	mkdir -p $(dir $@)
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(dir $@)6_1_fill.sdc
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(dir $@)6_final.sdc
	cp eco/clip_eco.tcl $(dir $@)clip_eco.tcl
	$(ORFS) FLOW_VARIANT=$(1) DONT_USE_CELLS="$(DONT_USE_LATE)" ECO_BASE_DIR=$(abspath $(ECO_BASE_RESULTS)) \
	    ECO_PATCHED_NETLIST=$(ECO_NETLIST) $(2) RUN_SCRIPT=$(dir $@)clip_eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -s $@
endef

$(ECO_ROUTE_RESULTS)/6_1_fill.odb: $(ECO_BASE_RESULTS)/6_final.odb $(ECO_NETLIST) $(STAMPS)/eco.sha
	$(call eco_run,eco_route,)

$(ECO_ROUTE_RESULTS)/6_final.odb: $(ECO_ROUTE_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco_route DONT_USE_CELLS="$(DONT_USE_LATE)" do-6_report

# The ECO repairs its new nets without their wires and routes every signal
# net again around the held tree. On F17 the extraction then read 472 ps
# of slew on a new inverter with 19 loads, 340 ps on scan-enable nets that
# the new routing had lengthened (320 ps allowed), and -3.6 ps of setup at
# a new flop. One closure round on the extraction mends slew, setup and
# hold, with the tree frozen and held. Its hold margin is 3 ps, against 10
# in the base's last round, since every cell counts against the ECO's 250
# changes. Without margin, the round's setup repair left 0.6 ps of hold at
# FF ahead of a reroute of every signal net. It repairs slew to 90% of the
# limit, since its own reroute lengthened lane 1's scan-enable nets by 6%
# on F17 and left 10 pins over the limit.
$(ECO_RESULTS)/6_0_round.odb: $(ECO_ROUTE_RESULTS)/6_final.odb $(STAMPS)/eco_repair.sha
	$(call closure_round,eco,$(ECO_ROUTE_RESULTS),CLOSURE_CLOCK_MOVES=none CLOSURE_HOLD_MARGIN=3 \
	    CLOSURE_SLEW_FRACTION=0.90 CLOSURE_OUTPUT=6_0_round.odb)

# The round routes around clock nets held as special wires, and the router
# does not hold its wires to the corner and end-of-line rules against them
# (339 markers on F17-ECO2). The last stage routes every signal net again
# with the clock nets held as routing obstructions instead, against which
# it does (flow/route_obstructed.tcl). OpenROAD reads its script as it
# runs, so the stage runs a copy of it.
$(STAMPS)/eco_obstructed.sha: $(STAMPS)/eco_repair.sha FORCE
	$(call stamp,$< flow/route_obstructed.tcl flow/held_nets.tcl flow/pin_clearance.tcl flow/slew_split.tcl flow/extract_spef.tcl,)

$(ECO_RESULTS)/6_0_routed.odb: $(ECO_RESULTS)/6_0_round.odb $(STAMPS)/eco_obstructed.sha
	cp flow/route_obstructed.tcl $(dir $@)route_obstructed.tcl
	$(ORFS) FLOW_VARIANT=eco DONT_USE_CELLS="$(DONT_USE_LATE)" ROUTE_INPUT=$(abspath $<) ROUTE_OUTPUT=$(abspath $@) \
	    RUN_SCRIPT=$(dir $@)route_obstructed.tcl RUN_LOG_NAME_STEM=6_0_route_obstructed run
	test -s $@

# The round judges the port budgets from a reference register that its
# constraints pick before the parasitics are read. On F19-ECO that
# register's clock arrived at 267.2 ps at SS, against 296.1 ps for
# sign-off's pick, so the round read input paths 29 ps better than
# sign-off does, and sign-off failed three stream input paths
# (s_axis<n>_tuser to the clip bit of each input buffer) by up to 17.7 ps. The last step mends setup on
# the routed database by threshold swaps alone, judged as sign-off judges
# the budgets (flow/threshold_swap.tcl), with no routing. Swaps of cells
# that the ECO added or resized cost nothing against the 250 changes; at
# most SWAP_LIMIT cells of the base may be swapped.
ECO_SWAP_SETTINGS = SWAP_SETUP_TARGET=12 SWAP_HOLD_MARGIN=5 SWAP_LIMIT=8

$(STAMPS)/eco_swap.sha: $(STAMPS)/eco_obstructed.sha FORCE
	$(call stamp,$< flow/threshold_swap.tcl flow/cell_masters.tcl flow/extract_spef.tcl,$(ECO_SWAP_SETTINGS))

$(ECO_RESULTS)/6_0_routed.spef: $(ECO_RESULTS)/6_0_routed.odb $(STAMPS)/eco_swap.sha
	ODB_FILE=$< SPEF_FILE=$@.new RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	    $(OPENROAD) flow/extract_spef.tcl 2>&1 | tee $(WORK)/logs/asap7/depth_completion/eco/6_0_extract.log
	mv $@.new $@

$(ECO_RESULTS)/base_masters.txt: $(ECO_BASE_RESULTS)/6_final.odb $(STAMPS)/eco_swap.sha
	ODB_FILE=$< MASTERS_FILE=$@ $(OPENROAD) flow/cell_masters.tcl

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_0_routed.odb $(ECO_RESULTS)/6_0_routed.spef $(ECO_RESULTS)/base_masters.txt \
        $(STAMPS)/eco_swap.sha
	SWAP_INPUT=$< SWAP_SPEF=$(ECO_RESULTS)/6_0_routed.spef SWAP_BASE_MASTERS=$(ECO_RESULTS)/base_masters.txt \
	    SWAP_OUTPUT=$@ $(ECO_SWAP_SETTINGS) $(OPENROAD) flow/threshold_swap.tcl \
	    2>&1 | tee $(WORK)/logs/asap7/depth_completion/eco/6_0_threshold_swap.log
	test -s $@

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco DONT_USE_CELLS="$(DONT_USE_LATE)" do-6_report do-gds

# A trial stops ahead of the detailed routing, with the placed and
# globally routed ECO and the recursion's slack in its log.
$(ECO_TRIAL_RESULTS)/6_0_eco_trial.odb: $(ECO_BASE_RESULTS)/6_final.odb $(ECO_NETLIST) $(STAMPS)/eco.sha
	$(call eco_run,eco_trial,CLIP_ECO_TRIAL=1)

# --------------------------------------------------------------------------
# Own check
# --------------------------------------------------------------------------

ECO_COMPARE_ODB ?= $(ECO_RESULTS)/6_final.odb

eco-compare: $(ECO_COMPARE_ODB)
	ECO_COMPARE_BASE=$(ECO_BASE_RESULTS)/6_final.odb ECO_COMPARE_ECO=$< \
	    $(OPENROAD) scripts/eco_compare/eco_compare.tcl 2>&1 | tee $(WORK)/eco_compare.log
