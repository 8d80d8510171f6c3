# ==========================================================================
# mutants.mk  Equivalence proofs of the surviving mutants
# ==========================================================================

MUTANT_PROOF ?= build/mutant_proof
MUTANT_RUN    = python3 formal/mutants/run_proof.py --build $(MUTANT_PROOF)

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

# Mutants 99 and 29 are proved in parts: the base invariants with those of
# one lane per run, then the rest with all of them taken as assumptions.
MUTANT_LANE_ONLY = --define WITHOUT_FIFOS --define WITHOUT_STATUS --only-lemmas
MUTANT_LANES     = 0 1 2 3
mutant_without   = $(foreach other,$(filter-out $(1),$(MUTANT_LANES)),--define WITHOUT_LANE$(other))

# Every run starts with the power-on resets of *Mutant equivalence proofs*,
# section 2.3, except the short-start runs, whose resets are low only until
# the first tick of their own clock
MUTANT_POWER_ON = --power-on

mutant104_tied = $(MUTANT_POWER_ON) --mutant 104 --mode tied --kind prove  --engine "smtbmc yices" --depth 3   --timeout 900  --lemmas mutant104.v
mutant104_free = $(MUTANT_POWER_ON) --mutant 104 --mode free --kind search --engine "smtbmc yices" --depth 90  --timeout 1800 --lemmas guide.v
mutant99_tied  = $(MUTANT_POWER_ON) --mutant 99  --mode tied --kind prove  --engine "smtbmc yices" --depth 1   --timeout 1200 --lemmas exchange.v \
                 --define ASSUME_BASE --define ASSUME_LANES
mutant99_free  = $(MUTANT_POWER_ON) --mutant 99  --mode free --kind search --engine "smtbmc yices" --depth 170 --timeout 1800 --lemmas guide.v
mutant29_tied  = $(MUTANT_POWER_ON) --mutant 29  --mode tied --kind prove  --engine "smtbmc yices" --depth 1   --timeout 1200 --lemmas exchange_ack.v \
                 --define ASSUME_BASE --define ASSUME_LANES
mutant29_free  = $(MUTANT_POWER_ON) --mutant 29  --mode free --kind search --engine "smtbmc yices" --depth 170 --timeout 1800 --lemmas guide.v
mutant97_tied  = $(MUTANT_POWER_ON) --mutant 97  --mode tied --kind prove  --engine "smtbmc yices" --depth 60  --timeout 1800
mutant97_free  = $(MUTANT_POWER_ON) --mutant 97  --mode free --kind search --engine "smtbmc yices" --depth 90  --timeout 1800 --lemmas guide.v
reach_tied     = $(MUTANT_POWER_ON) --mutant 99  --mode tied --kind cover  --engine "smtbmc yices" --depth 80  --timeout 1800 --lemmas reach.v

$(foreach lane,$(MUTANT_LANES),$(eval mutant99_tied_lane$(lane) = $(MUTANT_POWER_ON) --mutant 99 --mode tied --kind prove \
  --engine "smtbmc yices" --depth 1 --timeout 900 --lemmas exchange.v $(MUTANT_LANE_ONLY) $(call mutant_without,$(lane))))
$(foreach lane,$(MUTANT_LANES),$(eval mutant29_tied_lane$(lane) = $(MUTANT_POWER_ON) --mutant 29 --mode tied --kind prove \
  --engine "smtbmc yices" --depth 1 --timeout 900 --lemmas exchange_ack.v $(MUTANT_LANE_ONLY) $(call mutant_without,$(lane))))

mutant99_free_long   = $(MUTANT_POWER_ON) --mutant 99 --mode free --kind search --engine "smtbmc yices" --depth 200 --timeout 2700 \
                       --lemmas guide.v

# Mutant 97 with SRAMs without contents, the parted words of its own SRAM
# shown to the lemmas. Bubbles may carry different upper candidates, so the
# even word of lane 2 and the candidates of its stages up to the pick stage
# are kept apart. The base and lane 2 invariants of exchange.v are assumed,
# as mutant99_tied_lane2 proves them.
MUTANT97_APART = u_lane2.u_line_buffer.even_word u_lane2.pick_low u_lane2.pick_high \
                 $(foreach index,1 2 3 4,u_lane2.window_upper[$(index)]) \
                 $(foreach index,0 1 2,$(foreach register,delta_luma delta_blue delta_red delta_base delta_tag \
                   weight_pair weight_tag cost_upper,u_lane2.$(register)[$(index)]))

mutant97_tied_lemmas = $(MUTANT_POWER_ON) --mutant 97 --mode tied --kind prove --engine "smtbmc yices" --depth 1 \
                       --timeout 1800 --abstract-rams --lemmas line_buffer.v \
                       $(foreach register,$(MUTANT97_APART),--keep-apart '$(register)') \
                       --define ASSUME_BASE --define ASSUME_LANES --define WITHOUT_FIFOS --define WITHOUT_STATUS \
                       $(call mutant_without,2)

mutant104_tied_short = --mutant 104 --mode tied --kind prove  --engine "smtbmc yices" --depth 3  --timeout 900 --lemmas mutant104.v
mutant104_free_short = --mutant 104 --mode free --kind search --engine "smtbmc yices" --depth 40 --timeout 900
mutant99_free_short  = --mutant 99  --mode free --kind search --engine "smtbmc yices" --depth 40 --timeout 900

MUTANT_LANE_RUNS = $(foreach lane,$(MUTANT_LANES),mutant99_tied_lane$(lane) mutant29_tied_lane$(lane))
MUTANT_RUNS      = mutant104_tied mutant104_free $(MUTANT_LANE_RUNS) mutant99_tied mutant99_free \
                   mutant29_tied mutant29_free mutant97_tied mutant97_free reach_tied \
                   mutant104_tied_short mutant104_free_short mutant99_free_short mutant99_free_long \
                   mutant97_tied_lemmas

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

# Each run records its result whatever the outcome, and the summary fails
# unless every run concluded. Run with -j3 at most: each run is one process.
MUTANT_SUMMARY = python3 formal/mutants/summary.py $(MUTANT_PROOF)/results

.PHONY: prove-mutants prove-mutant104 prove-mutant99 prove-mutant29 prove-mutant97 $(MUTANT_RUNS)

$(MUTANT_RUNS):
	-$(MUTANT_RUN) --name $@ $($@)

# The final runs of 99 and 29 assume what the lane runs prove
mutant99_tied: $(foreach lane,$(MUTANT_LANES),mutant99_tied_lane$(lane))
mutant29_tied: $(foreach lane,$(MUTANT_LANES),mutant29_tied_lane$(lane))
mutant97_tied_lemmas: mutant99_tied_lane2

prove-mutants: $(MUTANT_RUNS)
	@$(MUTANT_SUMMARY) $(MUTANT_RUNS) > $(MUTANT_PROOF)/summary.txt; status=$$?; \
	cat $(MUTANT_PROOF)/summary.txt; exit $$status

prove-mutant104: mutant104_tied mutant104_free mutant104_tied_short mutant104_free_short
	@$(MUTANT_SUMMARY) $^

prove-mutant99: mutant99_tied mutant99_free mutant99_free_short mutant99_free_long reach_tied
	@$(MUTANT_SUMMARY) $(foreach lane,$(MUTANT_LANES),mutant99_tied_lane$(lane)) $^

prove-mutant29: mutant29_tied mutant29_free
	@$(MUTANT_SUMMARY) $(foreach lane,$(MUTANT_LANES),mutant29_tied_lane$(lane)) $^

prove-mutant97: mutant97_tied mutant97_free mutant97_tied_lemmas
	@$(MUTANT_SUMMARY) mutant99_tied_lane2 $^
