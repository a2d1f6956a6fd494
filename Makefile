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

# RECORD=--record renews runs/signoff.csv from the run; RECORD=--release
# runs the release bars.
RECORD     ?=

.PHONY: signoff signoff_base

# Both revisions: the base to GDS, its sign-off and the project's own
# measures; then revision B on the base's final database, its sign-off and
# its checks. One after the other: each detailed route takes about 27 GB.
signoff:
	$(MAKE) --no-print-directory signoff_base
	$(MAKE) --no-print-directory revb_signoff revb-checks

signoff_base: final $(ECO_REPORT)
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(RECORD)
	$(MAKE) --no-print-directory project-checks

ci:
	bash .ci/run
