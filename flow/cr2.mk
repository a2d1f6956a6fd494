# ============================================================================
# cr2.mk : change request CR2 on a patched source copy
# ============================================================================
# Included by the top Makefile after eco1.mk, whose eco1_copy and
# eco1_stamp it uses. CR2 follows CR1: cr2-src copies the frozen sources
# to build/cr2/src and applies the patches of eco/cr1 and then those of
# eco/cr2, each in the order of its series file. The copy's bench is the
# project's eleven runs and the size_race run (CR2_RUNS). No layout is
# made from this copy here; the layouts that carry CR2 (eco2 and revb_eco2)
# are made by flow/metal_eco.mk, and signoff/luma_mc_eco2.toml and
# signoff/luma_mc_revb_eco2.toml name this copy.

CR2_DIR       := build/cr2
CR2_SRC       := $(CR2_DIR)/src
CR2_DESIGN    := $(CR2_SRC)/design.json
CR2_SYNTH_V   := $(CR2_DIR)/synth/1_synth.v
CR2_PATCHES   := eco/cr2
CR2_SERIES    := $(shell cat $(CR2_PATCHES)/series)
CR2_ALL       := $(addprefix $(ECO1_PATCHES)/,$(ECO1_SERIES)) $(addprefix $(CR2_PATCHES)/,$(CR2_SERIES))
CR2_RTL       := $(addprefix $(CR2_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
CR2_JOBS      ?= 3

# The copy's extra bench run: size_race, whose 20 rounds send their
# commands 0 to 19 clk cycles after the write's request. The first rounds
# stop the frozen RTL; with the bench's clocks the write reaches the clk
# domain about 16 cycles after its request, so the last rounds send their
# commands after it. The sign-off limits allow 12 bench runs, the project's
# eleven and this one.
CR2_RUNS      := '+test=size_race'

# The stamp covers this file too, which names the extra runs.
CR2_SRC_STAMP := $(call eco1_stamp,cr2_src,$(ECO1_SOURCES) design.json eco/design_copy.py flow/cr2.mk \
	$(ECO1_PATCHES)/series $(CR2_PATCHES)/series $(CR2_ALL),$(ECO1_SERIES) $(CR2_SERIES))

.PHONY: cr2-src cr2-synth cr2-bench cr2-bench-negative

cr2-src: $(CR2_DESIGN)

$(CR2_DESIGN): $(CR2_SRC_STAMP)
	$(call eco1_copy,$(CR2_SRC),$(CR2_ALL),$(CR2_RUNS))

# The flow's synthesis stage on the copy, in its own build folder
cr2-synth: $(CR2_DESIGN)
	NUM_CORES=$(CR2_JOBS) $(MAKE) --no-print-directory -f flow/flow.mk SHELL=$(SHELL) \
	    FLOW_BUILD=$(CR2_DIR) FLOW_RTL="$(CR2_RTL)" synth
	test -s $(CR2_SYNTH_V)

# The sign-off command's lock, design and bench checks on the copy, through
# eco2's configuration
CR2_CONFIG    := signoff/luma_mc_eco2.toml

cr2-bench: $(CR2_DESIGN)
	$(SIGNOFF) run $(CR2_CONFIG) -j $(CR2_JOBS) --only lock,design,bench --out build/signoff/cr2_bench

# ----------------------------------------------------------------------------
# Negative check of the CR2 bench
# ----------------------------------------------------------------------------

# The copy's bench on copies that lack one part of CR2 (the ID, or the
# PIC_SIZE wait), and on one that acknowledges a PIC_SIZE write at once and
# loses it while STATUS.idle is 0. Each run must fail with the bench's own
# message for that check; any other outcome fails the target.
CR2_NEG_DIR   := $(CR2_DIR)/negative
CR2_NEG_CASES := id size_wait dropped

CR2_NEG_PATCHES_id        := $(filter-out $(CR2_PATCHES)/rtl_id.patch,$(CR2_ALL))
CR2_NEG_PATCHES_size_wait := $(filter-out $(CR2_PATCHES)/rtl_size_wait.patch,$(CR2_ALL))
CR2_NEG_PATCHES_dropped   := $(CR2_ALL) eco/negative/size_write_dropped.patch

CR2_NEG_RUN_id            := regs
CR2_NEG_RUN_size_wait     := size_race
CR2_NEG_RUN_dropped       := size_race

CR2_NEG_EXPECT_id         := BENCH FAIL regs: ID reset value: register 00 reads 4c4d0101, expected 4c4d0102
CR2_NEG_EXPECT_size_wait  := BENCH FAIL size_race: round 3 not complete within 588 cycles of its commands
CR2_NEG_EXPECT_dropped    := BENCH FAIL size_race: PIC_SIZE after the raced write: register 01 reads 00280080, expected 00400080

define cr2_negative_rule
.PHONY: cr2-bench-negative-$(1)
cr2-bench-negative-$(1):
	$$(call eco1_copy,$(CR2_NEG_DIR)/$(1),$(CR2_NEG_PATCHES_$(1)),$(CR2_RUNS))
	SECONDS=0; $(SIGNOFF) run $(CR2_CONFIG) -D cr2_src=$(CR2_NEG_DIR)/$(1) -j $(CR2_JOBS) \
	    --only lock,design,bench --out build/signoff/cr2_negative_$(1) > $(CR2_NEG_DIR)/$(1).log 2>&1; \
	status=$$$$?; echo "elapsed $$$$SECONDS s" >> $(CR2_NEG_DIR)/$(1).log; \
	cat $(CR2_NEG_DIR)/$(1).log; \
	test $$$$status -eq 1 || { echo "$$@: FAIL: signoff exit status $$$$status, expected 1 (SIGNOFF FAIL)"; exit 1; }; \
	logs=$$$$(ls build/signoff/cr2_negative_$(1)/bench/run.test=$(CR2_NEG_RUN_$(1))*.log) || exit 1; \
	grep -F -- '$(CR2_NEG_EXPECT_$(1))' $$$$logs \
	    || { echo "$$@: FAIL: the $(CR2_NEG_RUN_$(1)) run does not fail with: $(CR2_NEG_EXPECT_$(1))"; exit 1; }
	@echo "$$@: PASS: the CR2 bench fails as expected"
endef

$(foreach case,$(CR2_NEG_CASES),$(eval $(call cr2_negative_rule,$(case))))

.NOTPARALLEL: cr2-bench-negative
cr2-bench-negative: $(addprefix cr2-bench-negative-,$(CR2_NEG_CASES))
