# ==========================================================================
# views.mk  Hand-off views of the revisions and speed grades
# ==========================================================================

VIEW_CORNERS = slow fast typical
VIEW_MODES   = func shift

BASE_VIEW_RESULTS  = $(WORK)/results/asap7/depth_completion/closure
ECO_VIEW_RESULTS   = $(WORK)/results/asap7/depth_completion/eco
GRADE_VIEW_RESULTS = $(SLEW_RESULTS_1GHZ)

.PHONY: views views-base views-eco views-1ghz
views: views-base views-eco

# One revision: $(1) is its name and $(2) its results folder. Every view
# follows the revision's stamp, which is rewritten only when the hash of
# the layout files, the view scripts or the constraints changes. A speed
# grade adds its own files to the hash (VIEW_INPUTS_name), runs its own
# copy of the script (VIEW_SCRIPT_name) and checks each constraints view
# that it writes (VIEW_CHECK_name, given the mode).
define revision_views
$(WORK)/stamps/views_$(1).sha: $(2)/6_final.odb FORCE
	+@mkdir -p $$(@D)
	+@sha256sum $(strip $(addprefix $(2)/6_final.,odb gds v spef) flow/views.tcl flow/setup.tcl $(SDC_FILES) $(VIEW_INPUTS_$(1))) \
	    | sha256sum > $$@.new
	+@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$(@F): inputs changed"; fi

# Copies
$(WORK)/views/$(1)/depth_completion_$(1).gds: $(WORK)/stamps/views_$(1).sha
	mkdir -p $$(@D)
	cp $(2)/6_final.gds $$@

$(WORK)/views/$(1)/depth_completion_$(1).v: $(WORK)/stamps/views_$(1).sha
	mkdir -p $$(@D)
	cp $(2)/6_final.v $$@

# The flow's extraction has one corner, so every corner gets the same file.
$(WORK)/views/$(1)/depth_completion_$(1)_%.spef: $(WORK)/stamps/views_$(1).sha
	mkdir -p $$(@D)
	cp $(2)/6_final.spef $$@

# Sessions
$(WORK)/views/$(1)/depth_completion_$(1).lef: $(WORK)/stamps/views_$(1).sha $(VIEW_SCRIPT_$(1))
	mkdir -p $$(@D) $(WORK)/logs/views/$(1)
	VIEW_STEP=lef VIEW_NAME=$(WORK)/views/$(1)/depth_completion_$(1) ODB_FILE=$(2)/6_final.odb \
	    $(OPENROAD) $(or $(VIEW_SCRIPT_$(1)),flow/views.tcl) 2>&1 | tee $(WORK)/logs/views/$(1)/lef.log || (rm -f $$@; exit 1)
	test -s $$@

# A constraints session loads all three corners, about 3 GB at this size,
# against 1.5 GB for a model session.
$(WORK)/views/$(1)/depth_completion_$(1)_%.sdc: $(WORK)/stamps/views_$(1).sha $(VIEW_SCRIPT_$(1)) \
        $(foreach corner,$(VIEW_CORNERS),$(WORK)/views/$(1)/depth_completion_$(1)_$(corner).spef)
	mkdir -p $(WORK)/logs/views/$(1)
	VIEW_STEP=sdc VIEW_NAME=$(WORK)/views/$(1)/depth_completion_$(1) VIEW_MODE=$$* ODB_FILE=$(2)/6_final.odb \
	    $(OPENROAD) $(or $(VIEW_SCRIPT_$(1)),flow/views.tcl) 2>&1 | tee $(WORK)/logs/views/$(1)/$$*.log || (rm -f $$@; exit 1)
	test -s $$@
	$$(call VIEW_CHECK_$(1),$$*)

# Func constraints without port drivers, for the models
$(WORK)/logs/views/$(1)/model.sdc: $(WORK)/views/$(1)/depth_completion_$(1)_func.sdc
	grep -v '^set_driving_cell' $$< > $$@

$(WORK)/views/$(1)/depth_completion_$(1)_%.lib: $(WORK)/logs/views/$(1)/model.sdc \
        $(WORK)/views/$(1)/depth_completion_$(1)_%.spef $(VIEW_SCRIPT_$(1))
	VIEW_STEP=liberty VIEW_NAME=$(WORK)/views/$(1)/depth_completion_$(1) ONE_CORNER=$$* \
	    MODEL_SDC=$$< ODB_FILE=$(2)/6_final.odb \
	    $(OPENROAD) $(or $(VIEW_SCRIPT_$(1)),flow/views.tcl) 2>&1 | tee $(WORK)/logs/views/$(1)/$$*.log || (rm -f $$@; exit 1)
	test -s $$@

# Read-back
$(WORK)/logs/views/$(1)/check.log: \
        $(addprefix $(WORK)/views/$(1)/depth_completion_$(1),.gds .v .lef) \
        $(foreach mode,$(VIEW_MODES),$(WORK)/views/$(1)/depth_completion_$(1)_$(mode).sdc) \
        $(foreach corner,$(VIEW_CORNERS),$(addprefix $(WORK)/views/$(1)/depth_completion_$(1)_$(corner),.lib .spef))
	VIEW_STEP=check VIEW_NAME=$(WORK)/views/$(1)/depth_completion_$(1) \
	    $(OPENROAD) $(or $(VIEW_SCRIPT_$(1)),flow/views.tcl) 2>&1 | tee $$@.new
	mv $$@.new $$@

views-$(1): $(WORK)/logs/views/$(1)/check.log
endef

$(eval $(call revision_views,base,$(BASE_VIEW_RESULTS)))
$(eval $(call revision_views,eco,$(ECO_VIEW_RESULTS)))

# --------------------------------------------------------------------------
# 1.0 GHz grade
# --------------------------------------------------------------------------

# The released stamps hash flow/views.tcl, so the grade's sessions run a
# copy that reads the grade's constraints, and the script stays as it is.
# A constraints view must carry the period of its own mode.
VIEW_SCRIPT_1ghz = $(WORK)/logs/views/1ghz/views.tcl
VIEW_INPUTS_1ghz = $(GRADE_SDC_FILES) flow/1ghz/edit_copy.py flow/1ghz/check_period.py
VIEW_CHECK_1ghz  = python3 flow/1ghz/check_period.py $(1) $@ || { rm -f $@; exit 1; }

$(VIEW_SCRIPT_1ghz): $(WORK)/stamps/views_1ghz.sha
	python3 flow/1ghz/edit_copy.py flow/views.tcl $@ \
	    'read_sdc constraints/depth_completion.$$::env(VIEW_MODE).sdc' 'read_sdc $(GRADE_SDC_PREFIX).$$::env(VIEW_MODE).sdc'

$(eval $(call revision_views,1ghz,$(GRADE_VIEW_RESULTS)))
