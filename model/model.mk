# ============================================================================
# model.mk : Murphi protocol models, rumur to C to verifier
# ============================================================================

RUMUR         ?= rumur
MURPHI_DIR    := build/murphi
MURPHI_MODELS := tile_protocol seq_pipeline
MURPHI_THREADS ?= 4
MURPHI_TIMEOUT ?= 300

.PHONY: model model-force

model: $(addprefix $(MURPHI_DIR)/,$(addsuffix .log,$(MURPHI_MODELS)))

$(MURPHI_DIR)/%.c: model/%.m
	@mkdir -p $(MURPHI_DIR)
	$(RUMUR) --quiet --threads $(MURPHI_THREADS) --output $@ $(CURDIR)/$<

$(MURPHI_DIR)/%.bin: $(MURPHI_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error; a time-out or a missing summary
# line fails too. Every call runs the verifiers again.
$(MURPHI_DIR)/%.log: $(MURPHI_DIR)/%.bin model-force
	timeout $(MURPHI_TIMEOUT) ./$< > $@.tmp 2>&1
	grep -q 'No error found' $@.tmp
	grep 'states,' $@.tmp
	mv $@.tmp $@

model-force:
