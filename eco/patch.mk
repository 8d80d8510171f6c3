# ==========================================================================
# patch.mk  Patched sources of the second revision
# ==========================================================================

# Included by the top Makefile, so the goal there stays the default one
ECO_SAVED_GOAL := $(.DEFAULT_GOAL)

ECO_DIR       = build/eco
ECO_RTL_PATCH = eco/rtl.patch
ECO_TB_PATCH  = eco/tb.patch
ECO_PATCH     = patch -p1 --batch --forward --no-backup-if-mismatch

.PHONY: eco-rtl eco-tb eco-inputs

eco-rtl: $(ECO_DIR)/rtl.done $(ECO_DIR)/design.json

eco-tb: $(ECO_DIR)/tb.done

eco-inputs:

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------

# A stamp changes only when the hash of its inputs does, so the copies are
# patched again on new content and never on a new date alone.
define eco_stamp
	+@mkdir -p $(ECO_DIR)
	+@sha256sum $(1) | sha256sum > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(ECO_DIR)/rtl.sha: eco-inputs
	$(call eco_stamp,$(sort $(shell find rtl -type f)) $(ECO_RTL_PATCH))

$(ECO_DIR)/tb.sha: eco-inputs
	$(call eco_stamp,$(sort $(shell find tb -type f)) $(wildcard $(ECO_TB_PATCH)))

$(ECO_DIR)/design.sha: eco-inputs
	$(call eco_stamp,design.json $(wildcard $(ECO_TB_PATCH)))

# --------------------------------------------------------------------------
# Patched copies
# --------------------------------------------------------------------------

# Each copy is patched in a staging folder and moved into place only when
# every hunk applies, so a failed patch never leaves a usable tree behind.
$(ECO_DIR)/rtl.done: $(ECO_DIR)/rtl.sha
	rm -rf $(ECO_DIR)/stage $(ECO_DIR)/rtl $@
	mkdir -p $(ECO_DIR)/stage
	cp -R rtl $(ECO_DIR)/stage/rtl
	$(ECO_PATCH) -d $(ECO_DIR)/stage < $(ECO_RTL_PATCH)
	mv $(ECO_DIR)/stage/rtl $(ECO_DIR)/rtl
	rm -rf $(ECO_DIR)/stage
	touch $@

$(ECO_DIR)/tb.done: $(ECO_DIR)/tb.sha
	@test -f $(ECO_TB_PATCH) || { echo "eco-tb: $(ECO_TB_PATCH) does not exist, so the second revision has no testbench yet" >&2; exit 1; }
	rm -rf $(ECO_DIR)/tb-stage $(ECO_DIR)/tb $@
	mkdir -p $(ECO_DIR)/tb-stage
	cp -R tb $(ECO_DIR)/tb-stage/tb
	$(ECO_PATCH) -d $(ECO_DIR)/tb-stage < $(ECO_TB_PATCH)
	mv $(ECO_DIR)/tb-stage/tb $(ECO_DIR)/tb
	rm -rf $(ECO_DIR)/tb-stage
	touch $@

# --------------------------------------------------------------------------
# Design description
# --------------------------------------------------------------------------

# The bench entries always name the patched copy of tb/. Without a bench
# patch that copy does not exist, and eco-tb says why.
$(ECO_DIR)/design.json: $(ECO_DIR)/design.sha $(ECO_DIR)/rtl.done $(if $(wildcard $(ECO_TB_PATCH)),$(ECO_DIR)/tb.done)
	sed -e 's#"rtl/#"$(ECO_DIR)/rtl/#g' -e 's#"tb/#"$(ECO_DIR)/tb/#g' design.json > $@.new
	python3 -m json.tool $@.new > /dev/null
	mv $@.new $@
	@test -f $(ECO_TB_PATCH) || echo "eco-rtl: no $(ECO_TB_PATCH) yet, so the bench files that $@ names are missing" >&2

.DEFAULT_GOAL := $(ECO_SAVED_GOAL)
