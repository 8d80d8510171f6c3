# ==========================================================================
# grade.mk  Flow variants of the 1.0 GHz grade
# ==========================================================================

# Included by the top Makefile ahead of the grade's stage rules, which
# take the variables that end in _1GHZ.
GRADE_SDC_FILES  = $(sort $(wildcard constraints/1ghz/*.sdc))
GRADE_SDC_PREFIX = constraints/1ghz/depth_completion_1ghz

RESULTS_1GHZ          = $(WORK)/results/asap7/depth_completion/1ghz
CLOSURE1_RESULTS_1GHZ = $(WORK)/results/asap7/depth_completion/1ghz_closure1
CLOSURE_RESULTS_1GHZ  = $(WORK)/results/asap7/depth_completion/1ghz_closure
SLEW_RESULTS_1GHZ     = $(WORK)/results/asap7/depth_completion/1ghz_slew

ORFS_1GHZ        = $(call orfs,flow/1ghz/config.mk)
STAGES_ORFS_1GHZ = $(ORFS_1GHZ) FLOW_VARIANT=1ghz

# The released constraints are sourced by the grade's, so they are hashed
# with them.
SYNTH_INPUTS_1GHZ   = $(SYNTH_INPUTS) $(GRADE_SDC_FILES) flow/1ghz/config.mk flow/1ghz/check_period.py
CLOSURE_INPUTS_1GHZ = $(CLOSURE_INPUTS) flow/1ghz/edit_copy.py

# --------------------------------------------------------------------------
# Checks on the way
# --------------------------------------------------------------------------

# Every SDC that a stage writes must carry the grade's period. On a miss
# the stage's database is removed, so that the next run repeats the stage.
STAGE_CHECK_1GHZ = python3 flow/1ghz/check_period.py func $(1) || { rm -f $@; exit 1; }

# The released stamps hash flow/closure.tcl, so the round's run-time copy
# is edited to read the grade's constraints and the script stays as it is.
CLOSURE_COPY_1GHZ = python3 flow/1ghz/edit_copy.py flow/closure.tcl $(dir $@)closure.tcl \
    'source constraints/depth_completion.flow.sdc' 'source $(GRADE_SDC_PREFIX).flow.sdc'

# Upper bound on the final utilization in percent, fixed from the trial
# global route of run S1: 52.6% with no overflow, where F17's closure
# rounds added 0.3 points to the base. The released bound of 54% leaves
# the grade's rounds 1.4 points.
UTILIZATION_LIMIT_1GHZ = 54.0

# --------------------------------------------------------------------------
# Last stage: long nets split and routed again
# --------------------------------------------------------------------------

# The second closure round judges the nets that its repair adds without
# their wires, and on S4 three of them ended over the slew limit once
# routed. The last stage splits every signal net with a pin over 85% of
# the slew limit at SS or FF on the round's final extraction and routes
# every signal net again, except those that timing or slew leaves little
# room, which keep their wires with the clock nets
# (flow/1ghz/slew_route.tcl). The grade signs off from this variant.
# OpenROAD reads its script as it runs, so the stage runs a copy of it.
SLEW_SETTINGS_1GHZ = SLEW_SPLIT_FRACTION=0.85 SLEW_KEEP_FRACTION=0.70 SLEW_KEEP_SETUP=50 SLEW_KEEP_HOLD=20

.PHONY: slew-1ghz slew-trial-1ghz
slew-1ghz: $(SLEW_RESULTS_1GHZ)/6_final.odb
slew-trial-1ghz: $(CLOSURE_RESULTS_1GHZ)/6_final.odb $(STAMPS)/1ghz_slew.sha
	$(call slew_route_1ghz,6_0_slew_route_trial.odb,SLEW_ROUTE_TRIAL=1)

$(STAMPS)/1ghz_slew.sha: $(STAMPS)/1ghz_closure2.sha FORCE
	$(call stamp,$< flow/1ghz/slew_route.tcl flow/slew_split.tcl flow/hold_clocks.tcl flow/held_patches.tcl \
	    flow/held_nets.tcl flow/pin_clearance.tcl flow/setup.tcl \
	    $(SDC_FILES) $(GRADE_SDC_FILES),$(SLEW_SETTINGS_1GHZ))

# $(1): the database that the stage writes, $(2): further settings
define slew_route_1ghz
	mkdir -p $(SLEW_RESULTS_1GHZ)
	cp $(CLOSURE_RESULTS_1GHZ)/6_final.sdc $(SLEW_RESULTS_1GHZ)/6_1_fill.sdc
	cp $(CLOSURE_RESULTS_1GHZ)/6_final.sdc $(SLEW_RESULTS_1GHZ)/6_final.sdc
	cp flow/1ghz/slew_route.tcl $(SLEW_RESULTS_1GHZ)/slew_route.tcl
	$(ORFS_1GHZ) FLOW_VARIANT=1ghz_slew DONT_USE_CELLS="$(DONT_USE_LATE)" \
	    ROUTE_INPUT=$(abspath $(CLOSURE_RESULTS_1GHZ)/6_final.odb) ROUTE_SPEF=$(abspath $(CLOSURE_RESULTS_1GHZ)/6_final.spef) \
	    ROUTE_OUTPUT=$(abspath $(SLEW_RESULTS_1GHZ)/$(1)) $(SLEW_SETTINGS_1GHZ) $(2) \
	    RUN_SCRIPT=$(SLEW_RESULTS_1GHZ)/slew_route.tcl RUN_LOG_NAME_STEM=6_0_slew_route run
	test -s $(SLEW_RESULTS_1GHZ)/$(1)
endef

$(SLEW_RESULTS_1GHZ)/6_0_slew_routed.odb: $(CLOSURE_RESULTS_1GHZ)/6_final.odb $(STAMPS)/1ghz_slew.sha
	$(call slew_route_1ghz,6_0_slew_routed.odb,)

# The route can leave a net over the slew limit. The step after it swaps
# the driver of each such net to a faster threshold twin, judged on the
# route's extraction, with no placement or routing (flow/1ghz/slew_mend.tcl).
SLEW_MEND_SETTINGS_1GHZ = MEND_SLEW_FRACTION=0.97 MEND_HOLD_MARGIN=5

$(STAMPS)/1ghz_slew_mend.sha: $(STAMPS)/1ghz_slew.sha FORCE
	$(call stamp,$< flow/1ghz/slew_mend.tcl flow/extract_spef.tcl,$(SLEW_MEND_SETTINGS_1GHZ))

$(SLEW_RESULTS_1GHZ)/6_0_slew_routed.spef: $(SLEW_RESULTS_1GHZ)/6_0_slew_routed.odb $(STAMPS)/1ghz_slew_mend.sha
	ODB_FILE=$< SPEF_FILE=$@.new RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	    $(OPENROAD) flow/extract_spef.tcl 2>&1 | tee $(WORK)/logs/asap7/depth_completion/1ghz_slew/6_0_extract.log
	mv $@.new $@

$(SLEW_RESULTS_1GHZ)/6_0_slew_mended.odb: $(SLEW_RESULTS_1GHZ)/6_0_slew_routed.odb $(SLEW_RESULTS_1GHZ)/6_0_slew_routed.spef \
        $(STAMPS)/1ghz_slew_mend.sha
	MEND_INPUT=$< MEND_SPEF=$(SLEW_RESULTS_1GHZ)/6_0_slew_routed.spef \
	    MEND_DRC=$(WORK)/reports/asap7/depth_completion/1ghz_slew/slew_route_drc.rpt MEND_OUTPUT=$@ \
	    $(SLEW_MEND_SETTINGS_1GHZ) $(OPENROAD) flow/1ghz/slew_mend.tcl \
	    2>&1 | tee $(WORK)/logs/asap7/depth_completion/1ghz_slew/6_0_slew_mend.log
	test -s $@

# The last route holds wires as obstructions, against which the router
# does not apply corner spacing or end-of-line keep-out. The nets that
# broke such a rule against a held wire are routed again with every other
# net kept as a wire (flow/1ghz/route_mend.tcl, nets listed in
# flow/1ghz/route_mend_nets.txt). OpenROAD reads its script as it runs,
# so the step runs a copy of it.
$(STAMPS)/1ghz_route_mend.sha: $(STAMPS)/1ghz_slew_mend.sha FORCE
	$(call stamp,$< flow/1ghz/route_mend.tcl flow/1ghz/window_markers.tcl flow/1ghz/route_mend_nets.txt flow/held_nets.tcl flow/setup.tcl,)

# A try that stops on DRT-1231 adds the pin that it names to the stopped
# list, and the next try routes that pin's net again too; the step stops
# after ROUTE_MEND_TRIES tries.
ROUTE_MEND_TRIES   = 4
ROUTE_MEND_STOPPED = $(SLEW_RESULTS_1GHZ)/route_mend_stopped.txt
ROUTE_MEND_LOG     = $(WORK)/logs/asap7/depth_completion/1ghz_slew/6_0_route_mend.log

$(SLEW_RESULTS_1GHZ)/6_1_fill.odb: $(SLEW_RESULTS_1GHZ)/6_0_slew_mended.odb $(STAMPS)/1ghz_route_mend.sha
	cp flow/1ghz/route_mend.tcl $(SLEW_RESULTS_1GHZ)/route_mend.tcl
	rm -f $(ROUTE_MEND_STOPPED) $@
	touch $(ROUTE_MEND_STOPPED)
	for try in $$(seq $(ROUTE_MEND_TRIES)); do \
	    $(ORFS_1GHZ) FLOW_VARIANT=1ghz_slew DONT_USE_CELLS="$(DONT_USE_LATE)" \
	        ROUTE_MEND_INPUT=$(abspath $<) ROUTE_MEND_NETS=$(abspath flow/1ghz/route_mend_nets.txt) \
	        ROUTE_MEND_STOPPED=$(abspath $(ROUTE_MEND_STOPPED)) ROUTE_MEND_OUTPUT=$(abspath $@) \
	        RUN_SCRIPT=$(SLEW_RESULTS_1GHZ)/route_mend.tcl RUN_LOG_NAME_STEM=6_0_route_mend run; \
	    cp $(ROUTE_MEND_LOG) $(ROUTE_MEND_LOG:.log=_try$$try.log); \
	    test -s $@ && break; \
	    pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ROUTE_MEND_LOG) | head -1); \
	    if [ -z "$$pin" ]; then echo "route mend try $$try stopped, not on DRT-1231"; exit 1; fi; \
	    echo "route mend try $$try stopped on $$pin"; echo "$$pin" >> $(ROUTE_MEND_STOPPED); \
	done
	test -s $@

$(SLEW_RESULTS_1GHZ)/6_final.odb: $(SLEW_RESULTS_1GHZ)/6_1_fill.odb
	$(ORFS_1GHZ) FLOW_VARIANT=1ghz_slew DONT_USE_CELLS="$(DONT_USE_LATE)" do-6_report do-gds
	$(call STAGE_CHECK_1GHZ,$(SLEW_RESULTS_1GHZ)/6_final.sdc)

# --------------------------------------------------------------------------
# Slack by path class
# --------------------------------------------------------------------------

# Worst setup slack at SS by path class, on the released routed base with
# the grade's constraints unless CLASS_ODB and CLASS_SDC name others
CLASS_ODB    ?= $(CLOSURE_RESULTS)/6_final.odb
CLASS_SDC    ?= $(GRADE_SDC_PREFIX).func.sdc
CLASS_SPEF   ?= $(basename $(CLASS_ODB)).spef
CLASS_REPORT ?= $(WORK)/class_slack/$(notdir $(basename $(CLASS_SDC))).txt
CLASS_PATHS  ?= $(CLASS_REPORT:.txt=_paths.txt)

.PHONY: class-slack
class-slack:
	mkdir -p $(dir $(CLASS_REPORT))
	ODB_FILE=$(CLASS_ODB) SPEF_FILE=$(CLASS_SPEF) CLASS_SDC=$(CLASS_SDC) REPORT_FILE=$(CLASS_REPORT) PATHS_FILE=$(CLASS_PATHS) \
	    $(OPENROAD) flow/class_slack.tcl 2>&1 | tee $(CLASS_REPORT:.txt=.log)
	cat $(CLASS_REPORT)

# --------------------------------------------------------------------------
# Trial global route
# --------------------------------------------------------------------------

# Global routing of the tree stage alone, with its repair, which fixes the
# layout check's upper utilization bound before the first full run
.PHONY: grt-1ghz
grt-1ghz: $(RESULTS_1GHZ)/5_1_grt.odb

$(RESULTS_1GHZ)/5_1_grt.odb: $(RESULTS_1GHZ)/4_cts.odb
	$(STAGES_ORFS_1GHZ) DONT_USE_CELLS="$(DONT_USE_LATE)" do-5_1_grt
	test -s $@

# --------------------------------------------------------------------------
# Port register window
# --------------------------------------------------------------------------

# Clock arrival of every register on a stream or scan port path against the
# mean of all core_clk registers, at one corner, on the tree stage's
# placement estimate unless WINDOW_SPEF names an extraction
WINDOW_ODB    ?= $(RESULTS_1GHZ)/4_cts.odb
WINDOW_SPEF   ?= placement
WINDOW_CORNER ?= slow
WINDOW_REPORT ?= $(WORK)/port_window/$(notdir $(basename $(WINDOW_ODB)))_$(WINDOW_CORNER).txt

.PHONY: port-window
port-window:
	mkdir -p $(dir $(WINDOW_REPORT))
	WINDOW_CORNER=$(WINDOW_CORNER) ODB_FILE=$(WINDOW_ODB) SPEF_FILE=$(WINDOW_SPEF) \
	    WINDOW_SDC=$(GRADE_SDC_PREFIX).func.sdc REPORT_FILE=$(WINDOW_REPORT) \
	    $(OPENROAD) flow/port_window.tcl 2>&1 | tee $(WINDOW_REPORT:.txt=.log)
	tail -3 $(WINDOW_REPORT)

# --------------------------------------------------------------------------
# Layout picture
# --------------------------------------------------------------------------

# The grade's final layout, drawn as the base's by make final-picture
.PHONY: final-picture-1ghz
final-picture-1ghz: $(WORK)/final_1ghz.png

$(WORK)/final_1ghz.png: $(SLEW_RESULTS_1GHZ)/6_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen ODB_FILE=$< IMAGE_FILE=$@ \
	    $(OPENROAD) flow/picture.tcl 2>&1 | tee $(WORK)/final_picture_1ghz.log
	test -s $@
