# ==========================================================================
# signoff.mk  Sign-off targets of the low-power derivative
# ==========================================================================

# Included by the top Makefile in its sign-off section, after
# flow/views.mk and lp/lp.mk.

.PHONY: signoff-lp release-lp power-sources-check-lp

# --------------------------------------------------------------------------
# Layout files
# --------------------------------------------------------------------------

$(RESULTS_LP)/1_2_yosys.v: $(RESULTS_LP)/1_synth.odb
	test -s $@

$(addprefix $(CLOSURE_RESULTS_LP)/6_final.,gds spef v): $(CLOSURE_RESULTS_LP)/6_final.odb
	test -s $@

# The derivative shares the committed feed points, so its own floorplan
# must give the same ones.
POWER_SOURCES_CHECK_LP = $(WORK)/power_sources/lp/depth_completion.power.toml

$(POWER_SOURCES_CHECK_LP): $(RESULTS_LP)/2_floorplan.odb flow/power_sources.tcl
	mkdir -p $(@D)
	ODB_FILE=$< SOURCES_FILE=$@ $(OPENROAD) flow/power_sources.tcl

power-sources-check-lp: $(POWER_SOURCES_CHECK_LP)
	cmp $< signoff/depth_completion.power.toml || \
	    { echo "the derivative's floorplan gives other feed points than signoff/depth_completion.power.toml"; exit 1; }

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

VIEW_INPUTS_lp = lp/rtl.patch
$(eval $(call revision_views,lp,$(CLOSURE_RESULTS_LP)))

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

SIGNOFF_INPUTS_LP = $(LP_DESIGN) $(RESULTS_LP)/1_2_yosys.v \
                    $(addprefix $(CLOSURE_RESULTS_LP)/6_final.,odb gds spef) \
                    $(ABSTRACT_REFERENCE) views-lp power-sources-check-lp

signoff-lp: $(SIGNOFF_INPUTS_LP)
	UTILIZATION_LIMIT_LP=$(UTILIZATION_LIMIT_LP) WORK=$(WORK) NUM_CORES=$(NUM_CORES) scripts/signoff.sh lp

release-lp: $(SIGNOFF_INPUTS_LP)
	UTILIZATION_LIMIT_LP=$(UTILIZATION_LIMIT_LP) WORK=$(WORK) NUM_CORES=$(NUM_CORES) scripts/signoff.sh lp --release
