# ============================================================================
# mutants.mk : equivalence proofs of surviving mutants
# ============================================================================
# Included by the top Makefile. Each mutant that the bench cannot catch
# because it changes no port is proved equal to the original in its
# context by tests/mutants/prove.py. The controls run the same flow on
# mutations that do change a port and must end in a counterexample.

MUTANT_DIR     ?= build/mutants
MUTANT_TIMEOUT ?= 300
MUTANT_PROVE    = $(PYTHON) tests/mutants/prove.py --timeout $(MUTANT_TIMEOUT)
MUTANT_PATCHES  = tests/mutants

# Check step and strip generator with free inputs, wired as in lmc_seq
CHECK_STRIP     = --context check_strip --context-file tests/mutants/check_strip.v --parent lmc_seq

.PHONY: mutant-proofs mutant-proofs-open

mutant-proofs:
	@SECONDS=0; \
	$(MUTANT_PROVE) --patch $(MUTANT_PATCHES)/check_iq_xoff_hold.patch $(CHECK_STRIP) \
	    --region u_check,u_strip --expect equal --out $(MUTANT_DIR)/check_iq_xoff_hold && \
	$(MUTANT_PROVE) --patch $(MUTANT_PATCHES)/strip_e_hcode_load.patch $(CHECK_STRIP) \
	    --region u_strip --expect equal --out $(MUTANT_DIR)/strip_e_hcode_load && \
	$(MUTANT_PROVE) --patch $(MUTANT_PATCHES)/check_iq_xoff_load.patch $(CHECK_STRIP) \
	    --region u_check,u_strip --expect differ --out $(MUTANT_DIR)/check_iq_xoff_load && \
	$(MUTANT_PROVE) --patch $(MUTANT_PATCHES)/issue_m_rd_ref_hold.patch --context lmc_seq \
	    --region u_issue --expect differ --out $(MUTANT_DIR)/issue_m_rd_ref_hold && \
	echo "mutant-proofs: PASS ($$SECONDS s)" || { echo "mutant-proofs: FAIL ($$SECONDS s)"; exit 1; }

# The survivor in pro_finish has no proof yet: the proof stays undecided
# within the time limit, so this target fails until one is found.
mutant-proofs-open:
	$(MUTANT_PROVE) --patch $(MUTANT_PATCHES)/issue_pro_finish_main_go.patch --context lmc_seq \
	    --region u_issue --expect equal --out $(MUTANT_DIR)/issue_pro_finish_main_go
