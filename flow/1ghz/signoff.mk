# ==========================================================================
# signoff.mk  Sign-off targets of the 1.0 GHz grade
# ==========================================================================

# Included by the top Makefile in its sign-off section, after
# flow/1ghz/grade.mk and flow/views.mk.
GRADE_DIR    = build/1ghz
GRADE_DESIGN = $(GRADE_DIR)/design.json

.PHONY: design-1ghz power-sources-check-1ghz signoff-1ghz release-1ghz

design-1ghz: $(GRADE_DESIGN)

# --------------------------------------------------------------------------
# Design description
# --------------------------------------------------------------------------

# The released file with the grade's core_clk period, read from its limits,
# and its flow files. The bench and the power workload take the period from
# it, and the RTL and bench files stay the released ones.
$(GRADE_DESIGN): design.json signoff/depth_completion_1ghz.limits.toml flow/1ghz/design_json.py
	python3 flow/1ghz/design_json.py design.json $@ --config flow/1ghz/config.mk --sdc $(GRADE_SDC_PREFIX).func.sdc

# --------------------------------------------------------------------------
# Layout files
# --------------------------------------------------------------------------

$(RESULTS_1GHZ)/1_2_yosys.v: $(RESULTS_1GHZ)/1_synth.odb
	test -s $@

$(addprefix $(CLOSURE_RESULTS_1GHZ)/6_final.,gds spef v): $(CLOSURE_RESULTS_1GHZ)/6_final.odb
	test -s $@

# The grade shares the committed feed points, so its own floorplan must
# give the same ones.
POWER_SOURCES_CHECK_1GHZ = $(WORK)/power_sources/depth_completion_1ghz.power.toml

$(POWER_SOURCES_CHECK_1GHZ): $(RESULTS_1GHZ)/2_floorplan.odb flow/power_sources.tcl
	mkdir -p $(@D)
	ODB_FILE=$< SOURCES_FILE=$@ $(OPENROAD) flow/power_sources.tcl

power-sources-check-1ghz: $(POWER_SOURCES_CHECK_1GHZ)
	cmp $< signoff/depth_completion.power.toml || \
	    { echo "the grade's floorplan gives other feed points than signoff/depth_completion.power.toml"; exit 1; }

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

# The released base's final database is the abstract comparison's reference
SIGNOFF_INPUTS_1GHZ = $(GRADE_DESIGN) $(RESULTS_1GHZ)/1_2_yosys.v \
                      $(addprefix $(CLOSURE_RESULTS_1GHZ)/6_final.,odb gds spef) \
                      $(CLOSURE_RESULTS)/6_final.odb views-1ghz power-sources-check-1ghz

signoff-1ghz: $(SIGNOFF_INPUTS_1GHZ)
	UTILIZATION_LIMIT_1GHZ=$(UTILIZATION_LIMIT_1GHZ) WORK=$(WORK) NUM_CORES=$(NUM_CORES) scripts/signoff.sh 1ghz

release-1ghz: $(SIGNOFF_INPUTS_1GHZ)
	UTILIZATION_LIMIT_1GHZ=$(UTILIZATION_LIMIT_1GHZ) WORK=$(WORK) NUM_CORES=$(NUM_CORES) scripts/signoff.sh 1ghz --release
