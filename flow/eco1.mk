# ============================================================================
# eco1.mk : change request CR1 on a patched source copy
# ============================================================================
# Included by the top Makefile. The frozen sources stay as they are;
# eco1-src copies them to build/eco1/src and applies the patches of
# eco/cr1 in the order of its series file. The copy serves both ECO
# variants, eco1 and revb_eco1.

ECO1_DIR       := build/eco1
ECO1_SRC       := $(ECO1_DIR)/src
ECO1_DESIGN    := $(ECO1_SRC)/design.json
ECO1_SYNTH_V   := $(ECO1_DIR)/synth/1_synth.v
ECO1_PATCHES   := eco/cr1
ECO1_SERIES    := $(shell cat $(ECO1_PATCHES)/series)
ECO1_CONFIG    := signoff/luma_mc_eco1.toml
ECO1_JOBS      ?= 3

# Copied sources: design.json is written by eco/design_copy.py instead
ECO1_SOURCES   := $(sort $(shell find rtl tb model doc tests/cases -type f -not -path '*/__pycache__/*'))
ECO1_RTL       := $(addprefix $(ECO1_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# Content stamps of the copies, kept beside them; see content_stamp in
# flow.mk
eco1_stamp = $(strip $(shell sh scripts/content_stamp.sh $(ECO1_DIR)/stamps/$(1).sha256 '$(3)' $(2)) \
	$(if $(filter 0,$(.SHELLSTATUS)),,$(error content stamp of $(1) failed)))

ECO1_SRC_STAMP := $(call eco1_stamp,eco1_src,$(ECO1_SOURCES) design.json eco/design_copy.py \
	$(ECO1_PATCHES)/series $(addprefix $(ECO1_PATCHES)/,$(ECO1_SERIES)),$(ECO1_SERIES))

.PHONY: eco1-src eco1-synth eco1-bench eco1-bench-negative

# $(call eco1_copy,folder,patch files[,extra bench runs]): a rejected hunk
# or a patch that needs fuzz stops the recipe and removes the copy. Each
# extra bench run is one quoted plusargs string for eco/design_copy.py.
define eco1_copy
	rm -rf $(1)
	mkdir -p $(1)
	@echo "copy $(words $(ECO1_SOURCES)) source files to $(1)"
	@set -o pipefail; tar -cf - $(ECO1_SOURCES) | tar -xf - -C $(1)
	@for patch in $(2); do \
	    echo "apply $$patch to $(1)"; \
	    patch -p1 -d $(1) --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- < $$patch \
	        || { echo "$@: FAIL: $$patch does not apply"; rm -rf $(1); exit 1; }; \
	done
	$(PYTHON) eco/design_copy.py design.json $(1) $(1)/design.json $(3)
endef

# ----------------------------------------------------------------------------
# Patched copy, its synthesis and its bench
# ----------------------------------------------------------------------------

eco1-src: $(ECO1_DESIGN)

$(ECO1_DESIGN): $(ECO1_SRC_STAMP)
	$(call eco1_copy,$(ECO1_SRC),$(addprefix $(ECO1_PATCHES)/,$(ECO1_SERIES)))

# The flow's own synthesis stage on the copy, in its own build folder. It
# is the reference for equivalence (files.synth) and is redone only when
# the copy's content changes.
eco1-synth: $(ECO1_DESIGN)
	NUM_CORES=$(ECO1_JOBS) $(MAKE) --no-print-directory -f flow/flow.mk SHELL=$(SHELL) \
	    FLOW_BUILD=$(ECO1_DIR) FLOW_RTL="$(ECO1_RTL)" synth
	test -s $(ECO1_SYNTH_V)

eco1-bench: $(ECO1_DESIGN)
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(ECO1_JOBS) --only lock,design,bench --out build/signoff/eco1_bench

# ----------------------------------------------------------------------------
# Negative check of the patched bench
# ----------------------------------------------------------------------------

# The patched bench on copies that lack one part of CR1 (the ID, or the
# ERR_COUNT clear), and on one whose STATUS error clear wins over an error
# event in the same cycle. Each run must fail in its regs run with the
# bench's own message for that check; any other outcome fails the target.
ECO1_NEG_DIR   := $(ECO1_DIR)/negative
ECO1_NEG_CASES := id err_count same_cycle

ECO1_NEG_PATCHES_id         := $(addprefix $(ECO1_PATCHES)/,$(filter-out rtl_id.patch,$(ECO1_SERIES)))
ECO1_NEG_PATCHES_err_count  := $(addprefix $(ECO1_PATCHES)/,$(filter-out rtl_err_count.patch,$(ECO1_SERIES)))
ECO1_NEG_PATCHES_same_cycle := $(addprefix $(ECO1_PATCHES)/,$(ECO1_SERIES)) eco/negative/same_cycle_clear_wins.patch

ECO1_NEG_EXPECT_id          := BENCH FAIL regs: ID reset value: register 00 reads 4c4d0100, expected 4c4d0101
ECO1_NEG_EXPECT_err_count   := BENCH FAIL regs: ERR_COUNT after clearing STATUS.err: register 03 reads 00000002, expected 00000000
ECO1_NEG_EXPECT_same_cycle  := BENCH FAIL regs: clear sweep: an error event 0 cycles from a STATUS error clear leaves ERR_COUNT 00000000 and STATUS 00000111

define eco1_negative_rule
.PHONY: eco1-bench-negative-$(1)
eco1-bench-negative-$(1):
	$$(call eco1_copy,$(ECO1_NEG_DIR)/$(1),$(ECO1_NEG_PATCHES_$(1)))
	SECONDS=0; $(SIGNOFF) run $(ECO1_CONFIG) -D eco1_src=$(ECO1_NEG_DIR)/$(1) -j $(ECO1_JOBS) \
	    --only lock,design,bench --out build/signoff/eco1_negative_$(1) > $(ECO1_NEG_DIR)/$(1).log 2>&1; \
	status=$$$$?; echo "elapsed $$$$SECONDS s" >> $(ECO1_NEG_DIR)/$(1).log; \
	cat $(ECO1_NEG_DIR)/$(1).log; \
	test $$$$status -eq 1 || { echo "$$@: FAIL: signoff exit status $$$$status, expected 1 (SIGNOFF FAIL)"; exit 1; }; \
	logs=$$$$(ls build/signoff/eco1_negative_$(1)/bench/run.test=regs*.log) || exit 1; \
	grep -F -- '$(ECO1_NEG_EXPECT_$(1))' $$$$logs \
	    || { echo "$$@: FAIL: the regs run does not fail with: $(ECO1_NEG_EXPECT_$(1))"; exit 1; }
	@echo "$$@: PASS: the patched bench fails as expected"
endef

$(foreach case,$(ECO1_NEG_CASES),$(eval $(call eco1_negative_rule,$(case))))

.NOTPARALLEL: eco1-bench-negative
eco1-bench-negative: $(addprefix eco1-bench-negative-,$(ECO1_NEG_CASES))
