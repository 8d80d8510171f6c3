# ==========================================================================
# Makefile  Physical flow targets for depth_completion
# ==========================================================================

FLOW_HOME ?= /opt/orfs/flow
WORK      ?= build/flow
RTL_DIR   ?= rtl
NUM_CORES ?= 4

RESULTS = $(WORK)/results/asap7/depth_completion/base
CLOSURE_RESULTS = $(WORK)/results/asap7/depth_completion/closure
STAMPS  = $(WORK)/stamps

RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
SDC_FILES = $(sort $(wildcard constraints/*.sdc))

# Trial variants override the outline (CORE_WIDTH, CORE_HEIGHT in um) and
# the floorplan.mk settings on the command line.
OVERRIDES = $(foreach name,CORE_WIDTH CORE_HEIGHT FLOORPLAN_NORTH_BAND FLOORPLAN_SOUTH_BAND \
              FLOORPLAN_GUIDE_CHANNEL FLOORPLAN_MOUTH_DEPTH,$(if $($(name)),$(name)=$($(name))))

# SLVT stays out of synthesis and placement and is freed for the clock tree
# and later repair. DFFHQx4 has no scan twin.
DONT_USE_BASE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
DONT_USE_EARLY = $(DONT_USE_BASE) *_ASAP7_75t_SL
DONT_USE_LATE  = $(DONT_USE_BASE)

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(1) WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) \
       RTL_DIR=$(RTL_DIR) $(OVERRIDES)
ORFS = $(call orfs,flow/config.mk)

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

export FLOW_HOME

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on new content and never on a new date alone. Its lines run under
# make -n too, so that a dry run lists only the stages that are stale.
define stamp
	+@mkdir -p $(STAMPS)
	+@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

# Base flow command and inputs, besides the stamp of the stage before
STAGES_ORFS    = $(ORFS)
SYNTH_INPUTS   = $(RTL_FILES) $(SDC_FILES) flow/config.mk
CTS_INPUTS     = flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl
CLOSURE_INPUTS = flow/closure.tcl flow/hold_clocks.tcl flow/setup.tcl

# Timing closure on the routed database runs in two ECO rounds, each a
# flow variant of its own, so that the base layout stays beside them. A
# round judges the nets that it adds or moves without their wires, so the
# second round reads the first one's extraction and mends what that shows.
# It moves clock cells only by threshold, which the extraction judges
# exactly, and repairs hold with 10 ps of margin. F14 ran three rounds,
# the second of which moved clock cells again and left 25 ps of hold to
# mend at FF, which the threshold-only third round did. Each
# round's routed database takes the place of the fill stage's, and the
# flow's final report (extraction) and, for the last round, GDS steps
# follow.
CLOSURE1_RESULTS = $(WORK)/results/asap7/depth_completion/closure1

# Settings of the last round, which its own stamp hashes, so that a change
# to them runs that round again and not the first. The last round routes
# every signal net again, which on F18 lengthened lane 1's enable net of
# u_gate_level from 306.6 to 326.7 ps of slew at SS (320 ps allowed), after
# a repair to 97% of the limit. It repairs slew to 90%, as the second
# revision's round does.
CLOSURE2_SETTINGS = CLOSURE_CLOCK_MOVES=threshold CLOSURE_HOLD_MARGIN=10 CLOSURE_SLEW_FRACTION=0.90

# One round: variant $(1), from the routed database in folder $(2), with
# the settings $(3). OpenROAD reads its script as it runs, so a round runs a
# copy of it. A speed grade passes the folder $(4) of its own final stage,
# its flow command $(5) and the command $(6) that writes its copy.
define closure_round
	mkdir -p $(dir $@)
	cp $(or $(4),$(RESULTS))/6_final.sdc $(dir $@)6_1_fill.sdc
	cp $(or $(4),$(RESULTS))/6_final.sdc $(dir $@)6_final.sdc
	$(or $(6),cp flow/closure.tcl $(dir $@)closure.tcl)
	$(or $(5),$(ORFS)) FLOW_VARIANT=$(1) DONT_USE_CELLS="$(DONT_USE_LATE)" CLOSURE_BASE_DIR=$(abspath $(2)) $(3) \
	    RUN_SCRIPT=$(dir $@)closure.tcl RUN_LOG_NAME_STEM=6_0_closure run
	test -s $@
endef

# Stamps and stages of one flow: the base, or a speed grade whose
# variables end in $(1), whose stamps and closure variants begin with $(2)
# and whose targets end in $(3). A grade's STAGE_CHECK$(1) reads back the
# SDC that each of its stages writes.
define flow_stages
$$(STAMPS)/$(2)synth.sha: FORCE
	$$(call stamp,$$(SYNTH_INPUTS$(1)),$$(DONT_USE_EARLY))

$$(STAMPS)/$(2)floorplan.sha: $$(STAMPS)/$(2)synth.sha FORCE
	$$(call stamp,$$< flow/floorplan.mk flow/macros.tcl flow/scan_swap.tcl flow/pdn.tcl,$$(OVERRIDES))

$$(STAMPS)/$(2)place.sha: $$(STAMPS)/$(2)floorplan.sha FORCE
	$$(call stamp,$$< flow/place.mk flow/scan_stitch.tcl flow/pins.tcl flow/supplies.tcl,)

$$(STAMPS)/$(2)cts.sha: $$(STAMPS)/$(2)place.sha FORCE
	$$(call stamp,$$< $$(CTS_INPUTS$(1)),$$(DONT_USE_LATE))

$$(STAMPS)/$(2)route.sha: $$(STAMPS)/$(2)cts.sha FORCE
	$$(call stamp,$$< flow/grt_pre.tcl flow/supplies.tcl,)

$$(STAMPS)/$(2)final.sha: $$(STAMPS)/$(2)route.sha FORCE
	$$(call stamp,$$< flow/final_pre.tcl,)

$$(STAMPS)/$(2)closure.sha: $$(STAMPS)/$(2)final.sha FORCE
	$$(call stamp,$$< $$(CLOSURE_INPUTS$(1)),)

$$(STAMPS)/$(2)closure2.sha: $$(STAMPS)/$(2)closure.sha FORCE
	$$(call stamp,$$<,$$(CLOSURE2_SETTINGS))

.PHONY: synth$(3) floorplan$(3) place$(3) cts$(3) route$(3) final$(3) closure$(3)

synth$(3): $$(RESULTS$(1))/1_synth.odb
floorplan$(3): $$(RESULTS$(1))/2_floorplan.odb
place$(3): $$(RESULTS$(1))/3_place.odb
cts$(3): $$(RESULTS$(1))/4_cts.odb
route$(3): $$(RESULTS$(1))/5_route.odb
final$(3): $$(RESULTS$(1))/6_final.odb
closure$(3): $$(CLOSURE_RESULTS$(1))/6_final.odb

$$(RESULTS$(1))/1_synth.odb: $$(STAMPS)/$(2)synth.sha
	$$(STAGES_ORFS$(1)) DONT_USE_CELLS="$$(DONT_USE_EARLY)" do-yosys-canonicalize do-yosys do-1_synth
	$$(call STAGE_CHECK$(1),$$(RESULTS$(1))/1_synth.sdc)

$$(RESULTS$(1))/2_floorplan.odb: $$(RESULTS$(1))/1_synth.odb $$(STAMPS)/$(2)floorplan.sha
	$$(STAGES_ORFS$(1)) DONT_USE_CELLS="$$(DONT_USE_EARLY)" do-floorplan
	$$(call STAGE_CHECK$(1),$$(RESULTS$(1))/2_floorplan.sdc)

$$(RESULTS$(1))/3_3_place_gp.odb: $$(RESULTS$(1))/2_floorplan.odb $$(STAMPS)/$(2)place.sha
	$$(STAGES_ORFS$(1)) DONT_USE_CELLS="$$(DONT_USE_EARLY)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$$(RESULTS$(1))/3_place.odb: $$(RESULTS$(1))/3_3_place_gp.odb
	$$(STAGES_ORFS$(1)) DONT_USE_CELLS="$$(DONT_USE_EARLY)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$$(call STAGE_CHECK$(1),$$(RESULTS$(1))/3_place.sdc)

$$(RESULTS$(1))/4_cts.odb: $$(RESULTS$(1))/3_place.odb $$(STAMPS)/$(2)cts.sha
	$$(STAGES_ORFS$(1)) DONT_USE_CELLS="$$(DONT_USE_LATE)" $$(CTS_SETTINGS$(1)) do-cts
	$$(call STAGE_CHECK$(1),$$(RESULTS$(1))/4_cts.sdc)

$$(RESULTS$(1))/5_route.odb: $$(RESULTS$(1))/4_cts.odb $$(STAMPS)/$(2)route.sha
	$$(STAGES_ORFS$(1)) DONT_USE_CELLS="$$(DONT_USE_LATE)" do-route
	$$(call STAGE_CHECK$(1),$$(RESULTS$(1))/5_route.sdc)

$$(RESULTS$(1))/6_final.odb: $$(RESULTS$(1))/5_route.odb $$(STAMPS)/$(2)final.sha
	$$(STAGES_ORFS$(1)) DONT_USE_CELLS="$$(DONT_USE_LATE)" do-finish do-gds
	$$(call STAGE_CHECK$(1),$$(RESULTS$(1))/6_final.sdc)

$$(CLOSURE1_RESULTS$(1))/6_1_fill.odb: $$(RESULTS$(1))/6_final.odb $$(STAMPS)/$(2)closure.sha
	$$(call closure_round,$(2)closure1,$$(RESULTS$(1)),,$$(RESULTS$(1)),$$(ORFS$(1)),$$(CLOSURE_COPY$(1)))

$$(CLOSURE1_RESULTS$(1))/6_final.odb: $$(CLOSURE1_RESULTS$(1))/6_1_fill.odb
	$$(ORFS$(1)) FLOW_VARIANT=$(2)closure1 DONT_USE_CELLS="$$(DONT_USE_LATE)" do-6_report
	$$(call STAGE_CHECK$(1),$$(CLOSURE1_RESULTS$(1))/6_final.sdc)

$$(CLOSURE_RESULTS$(1))/6_1_fill.odb: $$(CLOSURE1_RESULTS$(1))/6_final.odb $$(STAMPS)/$(2)closure2.sha
	$$(call closure_round,$(2)closure,$$(CLOSURE1_RESULTS$(1)),$$(CLOSURE2_SETTINGS),$$(RESULTS$(1)),$$(ORFS$(1)),$$(CLOSURE_COPY$(1)))

$$(CLOSURE_RESULTS$(1))/6_final.odb: $$(CLOSURE_RESULTS$(1))/6_1_fill.odb
	$$(ORFS$(1)) FLOW_VARIANT=$(2)closure DONT_USE_CELLS="$$(DONT_USE_LATE)" do-6_report do-gds
	$$(call STAGE_CHECK$(1),$$(CLOSURE_RESULTS$(1))/6_final.sdc)
endef

$(eval $(call flow_stages,,,))

# 1.0 GHz grade: variants 1ghz, 1ghz_closure1 and 1ghz_closure, and its last
# stage 1ghz_slew (flow/1ghz/grade.mk)
include flow/1ghz/grade.mk
# The grade's tree hook runs the released one and then moves port
# registers that sit far from their leaf stage (flow/1ghz/cts_post.tcl).
CTS_INPUTS_1GHZ   = $(CTS_INPUTS) flow/1ghz/cts_post.tcl flow/1ghz/port_leaves.tcl flow/port_registers.tcl
CTS_SETTINGS_1GHZ = POST_CTS_TCL=flow/1ghz/cts_post.tcl
$(eval $(call flow_stages,_1GHZ,1ghz_,-1ghz))

# Low-power derivative: variants lp, lp_closure1 and lp_closure
include lp/lp.mk
$(eval $(call flow_stages,_LP,lp_,-lp))

# --------------------------------------------------------------------------
# Checks and reports
# --------------------------------------------------------------------------

ci-place: $(WORK)/ci_place.ok

$(WORK)/ci_place.ok: $(RESULTS)/3_3_place_gp.odb $(SDC_FILES) flow/ci_checks.tcl flow/setup.tcl
	rm -f $@
	RESULTS_DIR=$(RESULTS) $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(WORK)/ci_place.log
	touch $@

.PHONY: ci-place check-floorplan place-report picture final-picture power-sources

check-floorplan: $(RESULTS)/3_place.odb
	ODB_FILE=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(WORK)/check_floorplan.log

place-report: $(RESULTS)/3_place.odb
	ODB_FILE=$< REPORT_FILE=$(WORK)/place_timing.rpt \
	    $(OPENROAD) flow/place_report.tcl 2>&1 | tee $(WORK)/place_report.log

picture: $(WORK)/place.png

# The image is drawn off-screen: the GUI under the offscreen platform
# writes no file, while the batch session renders it.
$(WORK)/place.png: $(RESULTS)/3_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen ODB_FILE=$< IMAGE_FILE=$@ \
	    $(OPENROAD) flow/picture.tcl 2>&1 | tee $(WORK)/picture.log
	test -s $@

final-picture: $(WORK)/final.png

$(WORK)/final.png: $(CLOSURE_RESULTS)/6_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen ODB_FILE=$< IMAGE_FILE=$@ \
	    $(OPENROAD) flow/picture.tcl 2>&1 | tee $(WORK)/final_picture.log
	test -s $@

power-sources: $(RESULTS)/2_floorplan.odb flow/power_sources.tcl
	ODB_FILE=$< SOURCES_FILE=signoff/depth_completion.power.toml $(OPENROAD) flow/power_sources.tcl

# --------------------------------------------------------------------------
# Own simulations
# --------------------------------------------------------------------------

.PHONY: reset-xsim reset-xsim-netlist

reset-xsim:
	python3 scripts/reset_xsim/run_reset_xsim.py --jobs $(NUM_CORES)

reset-xsim-netlist: $(RESULTS)/1_synth.odb
	python3 scripts/reset_xsim/run_reset_xsim.py --netlist $(RESULTS)/1_2_yosys.v --netlist-only

# Equivalence proofs of the mutants that the testbench leaves, outside CI
include formal/mutants/mutants.mk

# Equivalence of the low-power derivative's RTL patch with the frozen RTL
include formal/lp/lp_proof.mk

# --------------------------------------------------------------------------
# Scan shift simulation
# --------------------------------------------------------------------------

# No database prerequisite, so that a stamp change does not rerun the flow.
# The script fails by itself when the database is missing.
SCAN_ODB ?= $(RESULTS)/3_place.odb

.PHONY: scan-shift
scan-shift:
	mkdir -p build/scan_shift
	python3 scripts/scan_shift/scan_shift.py $(SCAN_ODB) build/scan_shift/run 2>&1 | tee build/scan_shift/scan_shift.log

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

include flow/views.mk

# --------------------------------------------------------------------------
# Own layout and clock checks
# --------------------------------------------------------------------------

FINAL_ODB ?= $(CLOSURE_RESULTS)/6_final.odb

.PHONY: check-layout clock-report
check-layout:
	ODB_FILE=$(FINAL_ODB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(WORK)/check_layout.log

clock-report:
	python3 scripts/clock_report/run_clock_report.py $(FINAL_ODB) $(WORK)/clock_report

# The grade's last stage, with its own constraints and utilization bound
FINAL_ODB_1GHZ ?= $(SLEW_RESULTS_1GHZ)/6_final.odb

.PHONY: check-layout-1ghz clock-report-1ghz
check-layout-1ghz:
	UTILIZATION_LIMIT=$(UTILIZATION_LIMIT_1GHZ) ODB_FILE=$(FINAL_ODB_1GHZ) \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(WORK)/check_layout_1ghz.log

clock-report-1ghz:
	python3 scripts/clock_report/run_clock_report.py $(FINAL_ODB_1GHZ) $(WORK)/clock_report_1ghz \
	    --sdc-prefix $(GRADE_SDC_PREFIX)

include scripts/recursion_reserve/reserve.mk

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

.PHONY: ci
ci:
	NUM_CORES=8 scripts/ci.sh

# --------------------------------------------------------------------------
# Second revision
# --------------------------------------------------------------------------

include eco/patch.mk
include eco/layout.mk

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

.PHONY: base-layout signoff release signoff-base signoff-eco release-base release-eco power-sources-check

base-layout: closure views-base

# Files of a stage that the stage's last step writes beside its database.
# A missing one stops the sign-off here instead of failing a group there.
$(RESULTS)/1_2_yosys.v: $(RESULTS)/1_synth.odb
	test -s $@

$(addprefix $(CLOSURE_RESULTS)/6_final.,gds spef v): $(CLOSURE_RESULTS)/6_final.odb
	test -s $@

$(addprefix $(ECO_RESULTS)/6_final.,gds spef v): $(ECO_RESULTS)/6_final.odb
	test -s $@

$(ECO_ROUTE_RESULTS)/clip_scan.txt: $(ECO_ROUTE_RESULTS)/6_1_fill.odb
	test -s $@

# The feed points are committed, since both configurations include them.
# They are written again from the floorplan and must come out the same.
POWER_SOURCES_CHECK = $(WORK)/power_sources/depth_completion.power.toml

$(POWER_SOURCES_CHECK): $(RESULTS)/2_floorplan.odb flow/power_sources.tcl
	mkdir -p $(@D)
	ODB_FILE=$< SOURCES_FILE=$@ $(OPENROAD) flow/power_sources.tcl

power-sources-check: $(POWER_SOURCES_CHECK)
	cmp $< signoff/depth_completion.power.toml || \
	    { echo "signoff/depth_completion.power.toml is not the floorplan's: run make power-sources"; exit 1; }

# Every file that a configuration, its faults and the own checks read
SIGNOFF_INPUTS_BASE = $(RESULTS)/1_2_yosys.v $(addprefix $(CLOSURE_RESULTS)/6_final.,odb gds spef) \
                      views-base power-sources-check
SIGNOFF_INPUTS_ECO  = $(ECO_NETLIST) $(addprefix $(ECO_RESULTS)/6_final.,odb gds) \
                      $(ECO_ROUTE_RESULTS)/clip_scan.txt $(CLOSURE_RESULTS)/6_final.odb \
                      eco-rtl eco-tb views-eco power-sources-check

# One revision on every thread
signoff-base: $(SIGNOFF_INPUTS_BASE)
	WORK=$(WORK) NUM_CORES=$(NUM_CORES) scripts/signoff.sh base

signoff-eco: $(SIGNOFF_INPUTS_ECO)
	WORK=$(WORK) NUM_CORES=$(NUM_CORES) scripts/signoff.sh eco

release-base: $(SIGNOFF_INPUTS_BASE)
	WORK=$(WORK) NUM_CORES=$(NUM_CORES) scripts/signoff.sh base --release

release-eco: $(SIGNOFF_INPUTS_ECO)
	WORK=$(WORK) NUM_CORES=$(NUM_CORES) scripts/signoff.sh eco --release

# Both revisions side by side, each on half the threads (about 18 GB each
# at this size). Every check runs even after a failure, and either
# failure fails the target.
SIGNOFF_CORES = $(shell echo $$(( ($(NUM_CORES) + 1) / 2 )))

define both_signoffs
	mkdir -p build/signoff
	WORK=$(WORK) NUM_CORES=$(SIGNOFF_CORES) scripts/signoff.sh base $(1) > build/signoff/base.out 2>&1 & base_job=$$!; \
	WORK=$(WORK) NUM_CORES=$(SIGNOFF_CORES) scripts/signoff.sh eco $(1) > build/signoff/eco.out 2>&1; eco=$$?; \
	wait $$base_job; base=$$?; \
	cat build/signoff/base.out build/signoff/eco.out; \
	test $$base -eq 0 && test $$eco -eq 0
endef

signoff: $(SIGNOFF_INPUTS_BASE) $(SIGNOFF_INPUTS_ECO)
	$(call both_signoffs,)

# The same runs with the release bars, under which no item may be open
release: $(SIGNOFF_INPUTS_BASE) $(SIGNOFF_INPUTS_ECO)
	$(call both_signoffs,--release)

# 1.0 GHz grade
include flow/1ghz/signoff.mk

# Low-power derivative
include lp/signoff.mk
