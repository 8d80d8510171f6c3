# ==========================================================================
# lp_proof.mk  Equivalence proof of the low-power RTL patch
# ==========================================================================

LP_PROOF = build/formal_lp

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

# Both copies read unpacked arrays as registers. The memory mapper does not
# take an array whose words load on different gated clocks, and registers
# keep the names the same in both copies.
LP_RUN     = python3 formal/mutants/run_proof.py --build $(LP_PROOF) --no-implicit-memories \
             --mode tied --kind prove --engine "smtbmc yices" --depth 1 --timeout 1200
LP_VERDICT = python3 formal/lp/verdict.py --build $(LP_PROOF)

.PHONY: prove-lp prove-lp-bad

prove-lp:
	rm -rf $(LP_PROOF)/stage $(LP_PROOF)/results/lp_tied.json
	mkdir -p $(LP_PROOF)/stage
	cp -R rtl $(LP_PROOF)/stage/
	patch -p1 --batch -d $(LP_PROOF)/stage < lp/rtl.patch
	-$(LP_RUN) --name lp_tied --gate-rtl $(LP_PROOF)/stage/rtl
	@$(LP_VERDICT) --run lp_tied --expect proved > $(LP_PROOF)/lp_tied.txt; status=$$?; \
	cat $(LP_PROOF)/lp_tied.txt; exit $$status

# The wrong gate must give a counterexample, or the proof would not see it
prove-lp-bad:
	rm -rf $(LP_PROOF)/stage_bad $(LP_PROOF)/results/lp_tied_bad.json
	mkdir -p $(LP_PROOF)/stage_bad
	cp -R rtl $(LP_PROOF)/stage_bad/
	patch -p1 --batch -d $(LP_PROOF)/stage_bad < lp/rtl.patch
	patch -p1 --batch -d $(LP_PROOF)/stage_bad < formal/lp/bad_gate.patch
	-$(LP_RUN) --name lp_tied_bad --gate-rtl $(LP_PROOF)/stage_bad/rtl
	@$(LP_VERDICT) --run lp_tied_bad --expect counterexample --failing u_line_buffer.even_word \
	  > $(LP_PROOF)/lp_tied_bad.txt; status=$$?; cat $(LP_PROOF)/lp_tied_bad.txt; exit $$status
