# ============================================================================
# Makefile : luma_mc build, test, flow and sign-off targets
# ============================================================================

SHELL      := /bin/bash
PYTHON     ?= python3
SIGNOFF    ?= signoff
CONFIG     := signoff/luma_mc.toml
THREADS    ?= 8

.PHONY: all test model-test cases bench early signoff ci clean-signoff

all: place

# ----------------------------------------------------------------------------
# Reference model and testbench
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

cases:
	$(PYTHON) model/gen_cases.py

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

test: model-test bench

include model/model.mk
include flow/flow.mk
-include flow/backend.mk
include flow/revb.mk
include flow/handoff.mk
include flow/check.mk
include flow/tests.mk
include tests/mutants/mutants.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

early: $(PLACE_ODB)
	$(SIGNOFF) run $(CONFIG) --early $(PLACE_ODB) --out build/luma_mc/early

# RECORD=--record renews runs/signoff.csv from the run.
RECORD     ?=

signoff: final $(ECO_REPORT)
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(RECORD)

ci:
	bash .ci/run
