# ==========================================================================
# lp.mk  Sources and flow variants of the low-power derivative
# ==========================================================================

# Included by the top Makefile ahead of the derivative's stage rules, which
# take the variables that end in _LP.
LP_DIR     = build/lp
LP_PATCH   = lp/rtl.patch
LP_RTL_DIR = $(LP_DIR)/rtl
LP_DESIGN  = $(LP_DIR)/design.json

# --------------------------------------------------------------------------
# Patched RTL
# --------------------------------------------------------------------------

# The copy is patched in a staging folder and moved into place only when
# every hunk applies. Its stamp hashes the frozen RTL and the patch, so it
# is patched again on new content and never on a new date alone.
.PHONY: lp-rtl lp-inputs
lp-rtl: $(LP_DIR)/rtl.done $(LP_DESIGN)
lp-inputs:

$(LP_DIR)/rtl.sha: lp-inputs
	+@mkdir -p $(LP_DIR)
	+@sha256sum $(RTL_FILES) $(LP_PATCH) | sha256sum > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi

$(LP_DIR)/rtl.done: $(LP_DIR)/rtl.sha
	rm -rf $(LP_DIR)/stage $(LP_RTL_DIR) $@
	mkdir -p $(LP_DIR)/stage
	cp -R rtl $(LP_DIR)/stage/rtl
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(LP_DIR)/stage < $(LP_PATCH)
	mv $(LP_DIR)/stage/rtl $(LP_RTL_DIR)
	rm -rf $(LP_DIR)/stage
	touch $@

# The released description with the patched sources and the derivative's
# flow settings. The bench, its plusargs and its cases stay the released
# ones.
$(LP_DESIGN): design.json $(LP_DIR)/rtl.done
	sed -e 's#"rtl/#"$(LP_RTL_DIR)/#g' -e 's#"flow/config.mk"#"lp/config.mk"#' design.json > $@.new
	python3 -m json.tool $@.new > /dev/null
	grep -q '"lp/config.mk"' $@.new
	mv $@.new $@

# --------------------------------------------------------------------------
# Flow variants
# --------------------------------------------------------------------------

RESULTS_LP          = $(WORK)/results/asap7/depth_completion/lp
CLOSURE1_RESULTS_LP = $(WORK)/results/asap7/depth_completion/lp_closure1
CLOSURE_RESULTS_LP  = $(WORK)/results/asap7/depth_completion/lp_closure

ORFS_LP        = $(call orfs,lp/config.mk) RTL_DIR=$(LP_RTL_DIR)
STAGES_ORFS_LP = $(ORFS_LP) FLOW_VARIANT=lp

# The patched copy follows from the frozen RTL and the patch, so those are
# hashed in its place.
SYNTH_INPUTS_LP   = $(RTL_FILES) $(LP_PATCH) $(SDC_FILES) flow/config.mk lp/config.mk
CTS_INPUTS_LP     = flow/cts.mk flow/cts_pre.tcl lp/cts_post.tcl
CLOSURE_INPUTS_LP = lp/closure.tcl flow/hold_clocks.tcl flow/setup.tcl
CLOSURE_COPY_LP   = cp lp/closure.tcl $(dir $@)closure.tcl
STAGE_CHECK_LP    =

$(RESULTS_LP)/1_synth.odb: $(LP_DIR)/rtl.done

# Upper bound on the final utilization in percent, the released one
UTILIZATION_LIMIT_LP = 54.0

# --------------------------------------------------------------------------
# Own checks
# --------------------------------------------------------------------------

FINAL_ODB_LP ?= $(CLOSURE_RESULTS_LP)/6_final.odb

.PHONY: check-layout-lp clock-report-lp final-picture-lp
check-layout-lp:
	UTILIZATION_LIMIT=$(UTILIZATION_LIMIT_LP) ODB_FILE=$(FINAL_ODB_LP) \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(WORK)/check_layout_lp.log

clock-report-lp:
	python3 scripts/clock_report/run_clock_report.py $(FINAL_ODB_LP) $(WORK)/clock_report_lp

final-picture-lp: $(WORK)/final_lp.png

$(WORK)/final_lp.png: $(CLOSURE_RESULTS_LP)/6_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen ODB_FILE=$< IMAGE_FILE=$@ \
	    $(OPENROAD) flow/picture.tcl 2>&1 | tee $(WORK)/final_picture_lp.log
	test -s $@

# Port register window on the derivative's tree stage, with the released
# constraints (56.1 ps, 5% of the period)
LP_WINDOW_ODB ?= $(RESULTS_LP)/4_cts.odb

.PHONY: port-window-lp
port-window-lp:
	$(MAKE) --no-print-directory port-window WINDOW_ODB=$(LP_WINDOW_ODB) GRADE_SDC_PREFIX=constraints/depth_completion \
	    WINDOW_REPORT=$(WORK)/port_window/lp_$(notdir $(basename $(LP_WINDOW_ODB)))_$(or $(WINDOW_CORNER),slow).txt

# --------------------------------------------------------------------------
# Power analysis
# --------------------------------------------------------------------------

# Clock power of a tree-stage database on clock activity alone, and with
# CLUSTER_SIZE the same tree with its cluster drivers resized
TREE_ODB      ?= $(RESULTS)/4_cts.odb
TREE_ESTIMATE ?= $(WORK)/tree_estimate/$(subst /,_,$(patsubst $(WORK)/results/asap7/depth_completion/%,%,$(basename $(TREE_ODB))))$(if $(CLUSTER_SIZE),_$(CLUSTER_SIZE)).txt

.PHONY: tree-estimate power-breakdown
tree-estimate:
	mkdir -p $(dir $(TREE_ESTIMATE))
	ODB_FILE=$(TREE_ODB) CLUSTER_SIZE=$(CLUSTER_SIZE) \
	    $(OPENROAD) scripts/power_breakdown/tree_estimate.tcl 2>&1 | tee $(TREE_ESTIMATE:.txt=.log)
	grep -E '^(as built|[0-9]+ cluster)' $(TREE_ESTIMATE:.txt=.log) > $(TREE_ESTIMATE)
	! grep -q '^FAIL' $(TREE_ESTIMATE:.txt=.log)

# Sign-off power of one run by group and class. POWER_RUN names the
# sign-off output folder and POWER_ODB the database that it judged.
POWER_RUN       ?= build/signoff/depth_completion
POWER_ODB       ?= $(CLOSURE_RESULTS)/6_final.odb
POWER_BREAKDOWN ?= $(WORK)/power_breakdown/$(notdir $(POWER_RUN)).txt

power-breakdown:
	mkdir -p $(dir $(POWER_BREAKDOWN))
	ODB_FILE=$(POWER_ODB) CELLS_FILE=$(POWER_BREAKDOWN:.txt=_clock_cells.tsv) \
	    $(OPENROAD) scripts/power_breakdown/clock_cells.tcl
	python3 scripts/power_breakdown/power_breakdown.py $(POWER_RUN)/report.json $(POWER_RUN)/power/instances.tsv \
	    $(POWER_BREAKDOWN:.txt=_clock_cells.tsv) --macro-mw 2.0 --out $(POWER_BREAKDOWN)
