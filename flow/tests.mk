# ============================================================================
# tests.mk : scan flush, four-state reset, size race and raster simulations
# ============================================================================
# Included by the top Makefile after flow.mk. The scan flush and the
# four-state reset simulation run in Icarus; SCAN_NETLIST and XPROP_RTL
# may name other inputs, so that a copy with a known fault can be run
# through the same recipe. The size race and raster runs build the bench
# in Verilator.

IVERILOG      ?= iverilog
VVP           ?= vvp
SIM_TIMEOUT   ?= 600

CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_SEQ_MODEL := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CELL_MODELS    := $(addprefix $(CELL_MODEL_DIR)/, \
                      asap7sc7p5t_AO_RVT_TT_201020.v \
                      asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                      asap7sc7p5t_OA_RVT_TT_201020.v \
                      asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                      empty.v) $(CELL_SEQ_MODEL)
MACRO_MODELS   := $(sort $(wildcard tb/models/*.v))

SCAN_DIR      ?= build/scantest
SCAN_NETLIST  ?= $(FLOW_BUILD)/place/3_3_place.v
SCAN_CHAINS   ?= 9
SCAN_BENCH    := tests/scan/scan_flush_tb.sv

XPROP_DIR     ?= build/xprop
XPROP_RTL     ?= $(FLOW_RTL)
XPROP_BENCH   := tests/xprop/xprop_tb.sv

.PHONY: scan-flush xprop

# The kit's sequential models carry a specify form that Icarus does not
# support; it reports it once a model and compiles on.
compile_fail = grep -v 'sorry: ifnone with an edge-sensitive path' $(1); echo "$@: FAIL: compilation, see $(1)"; exit 1

# A missing tool or input stops the target before it runs.
define require
	@for tool in $(1); do \
	    command -v $$tool >/dev/null || { echo "$@: FAIL: $$tool not found on PATH"; exit 1; }; \
	done
	@for file in $(2); do \
	    test -s $$file || { echo "$@: FAIL: missing input $$file"; exit 1; }; \
	done
endef

# ----------------------------------------------------------------------------
# Scan flush on the placed netlist
# ----------------------------------------------------------------------------

# The kit ships models for the RVT cells only; the LVT and SLVT cells
# behave alike, so the run builds their models from the RVT ones by name,
# without a second copy of the user primitives.
scan-flush: $(PLACE_ODB) $(SCAN_BENCH) scripts/scan_chains.py
	$(call require,$(PYTHON) $(IVERILOG) $(VVP) timeout,$(SCAN_NETLIST) $(CELL_MODELS) $(MACRO_MODELS))
	mkdir -p $(SCAN_DIR)
	cp $(SCAN_NETLIST) $(SCAN_DIR)/netlist.v
	set -o pipefail; $(PYTHON) scripts/scan_chains.py $(SCAN_DIR)/netlist.v --chains $(SCAN_CHAINS) \
	    --header $(SCAN_DIR)/chains.svh | tee $(SCAN_DIR)/chains.txt
	{ cat $(CELL_MODELS); \
	  for vt in L SL; do \
	      cat $(CELL_MODELS) | sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g"; \
	  done; } > $(SCAN_DIR)/cells.v
	set -o pipefail; SECONDS=0; \
	$(IVERILOG) -g2012 -s scan_flush_tb -I $(SCAN_DIR) -o $(SCAN_DIR)/scan_flush.vvp \
	    $(SCAN_BENCH) $(SCAN_DIR)/netlist.v $(MACRO_MODELS) $(SCAN_DIR)/cells.v > $(SCAN_DIR)/compile.log 2>&1 \
	    || { $(call compile_fail,$(SCAN_DIR)/compile.log); }; \
	timeout $(SIM_TIMEOUT) $(VVP) -n $(SCAN_DIR)/scan_flush.vvp 2>&1 | tee $(SCAN_DIR)/scan_flush.log; \
	status=$$?; echo "elapsed $$SECONDS s" | tee -a $(SCAN_DIR)/scan_flush.log; \
	test $$status -eq 0 && grep -q '^SCAN FLUSH PASS' $(SCAN_DIR)/scan_flush.log \
	    || { echo "scan-flush: FAIL (status $$status), see $(SCAN_DIR)/scan_flush.log"; exit 1; }

# ----------------------------------------------------------------------------
# Four-state reset simulation of the RTL
# ----------------------------------------------------------------------------

xprop: $(XPROP_RTL) $(XPROP_BENCH)
	$(call require,$(IVERILOG) $(VVP) timeout,$(XPROP_RTL) $(MACRO_MODELS) $(CELL_SEQ_MODEL))
	mkdir -p $(XPROP_DIR)
	set -o pipefail; SECONDS=0; \
	$(IVERILOG) -g2012 -s xprop_tb -o $(XPROP_DIR)/xprop.vvp \
	    $(XPROP_BENCH) $(XPROP_RTL) $(MACRO_MODELS) $(CELL_SEQ_MODEL) > $(XPROP_DIR)/compile.log 2>&1 \
	    || { $(call compile_fail,$(XPROP_DIR)/compile.log); }; \
	timeout $(SIM_TIMEOUT) $(VVP) -n $(XPROP_DIR)/xprop.vvp > $(XPROP_DIR)/xprop.log 2>&1; \
	status=$$?; echo "elapsed $$SECONDS s" >> $(XPROP_DIR)/xprop.log; \
	grep '^xprop:\|^XPROP\|^elapsed' $(XPROP_DIR)/xprop.log | head -40; \
	test $$status -eq 0 && grep -q '^XPROP PASS' $(XPROP_DIR)/xprop.log && ! grep -q '^ERROR' $(XPROP_DIR)/xprop.log \
	    || { echo "xprop: FAIL (status $$status), see $(XPROP_DIR)/xprop.log"; exit 1; }

# ----------------------------------------------------------------------------
# PIC_SIZE written while commands are in flight (bench run size_race)
# ----------------------------------------------------------------------------

# The run writes PIC_SIZE while STATUS.idle is 1 and sends commands 0 to
# 19 clk cycles after the write starts, one cycle later each round; every
# command must complete with one picture size for all its beats. It is in
# the sign-off bench list; this target builds it alone, with the design
# files of design.json, the kit's model of the clock gate cell and the
# memory models, so that SIZE_RACE_ARGS can add plusargs (+race_delay=N
# releases the commands N cycles after the write starts in every round,
# +race_offset=N adds N cycles to each round's delay).

VERILATOR       ?= verilator
SIZE_RACE_DIR   ?= build/size_race
SIZE_RACE_JOBS  ?= 3
SIZE_RACE_ARGS  ?=
SIZE_RACE_CASE  := $(addprefix tests/cases/size_race/, params.hex cmds.hex expect.hex expect_before.hex)
SIZE_RACE_BENCH := $(SIZE_RACE_DIR)/obj/bench
BENCH_SOURCES   := tb/lmc_tb.sv $(wildcard tb/*.svh)

.PHONY: size-race

# $(call build_bench,folder,name,jobs): the bench in Verilator, with the
# design files of design.json, the kit's model of the clock gate cell and
# the memory models, into folder/obj/bench; name is the target that reports.
define build_bench
	$(call require,$(VERILATOR),$(FLOW_RTL) $(BENCH_SOURCES) $(MACRO_MODELS) $(CELL_SEQ_MODEL))
	mkdir -p $(1)
	SECONDS=0; \
	$(VERILATOR) --binary --timing --assert -j $(3) --timescale 1ns/1ps -Wno-fatal \
	    --x-assign unique --x-initial unique --top-module lmc_tb -Itb --Mdir $(1)/obj -o bench \
	    $(MACRO_MODELS) $(CELL_SEQ_MODEL) $(FLOW_RTL) tb/lmc_tb.sv > $(1)/build.log 2>&1 \
	    || { grep '%Error' $(1)/build.log; rm -f $@; echo "$(2): FAIL: compilation, see $(1)/build.log"; exit 1; }; \
	echo "$(2): bench built in $$SECONDS s"
endef

$(SIZE_RACE_BENCH): $(FLOW_RTL) $(BENCH_SOURCES) $(MACRO_MODELS)
	$(call build_bench,$(SIZE_RACE_DIR),size-race,$(SIZE_RACE_JOBS))

size-race: $(SIZE_RACE_BENCH) $(SIZE_RACE_CASE)
	$(call require,timeout,$(SIZE_RACE_BENCH) $(SIZE_RACE_CASE))
	SECONDS=0; \
	timeout $(SIM_TIMEOUT) $(SIZE_RACE_BENCH) +test=size_race $(SIZE_RACE_ARGS) > $(SIZE_RACE_DIR)/size_race.log 2>&1; \
	status=$$?; echo "elapsed $$SECONDS s" >> $(SIZE_RACE_DIR)/size_race.log; \
	grep '^case\|^size_race\|^counters\|^BENCH\|%Error\|^elapsed' $(SIZE_RACE_DIR)/size_race.log | head -40; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(SIZE_RACE_DIR)/size_race.log && ! grep -q '%Error' $(SIZE_RACE_DIR)/size_race.log \
	    || { echo "size-race: FAIL (status $$status), see $(SIZE_RACE_DIR)/size_race.log"; exit 1; }

# ----------------------------------------------------------------------------
# Macroblocks in raster order (bench run raster)
# ----------------------------------------------------------------------------

# The run measures the cycles a bi-predicted 16x16 macroblock takes when
# the macroblocks come in raster order along one macroblock row and each
# list needs a new window about every seven macroblocks (case raster,
# model/gen_cases.py), with the partners of the workload run. It prints
# its figures on lines starting with "raster:" into
# build/raster_rate/raster.log. RASTER_TEST=raster_pair runs case
# raster_pair instead, in which both lists change windows at the same
# macroblocks, into build/raster_rate/raster_pair.log. The target passes
# when the run passes
# its checks (every output beat, the model's fills in order, the
# counters), whatever the figures; they are measurements and are not
# held to the throughput goal here. The run is outside the sign-off bench
# list and CI.

RASTER_DIR   ?= build/raster_rate
RASTER_JOBS  ?= 3
RASTER_ARGS  ?=
RASTER_TEST  ?= raster
RASTER_LOG   := $(RASTER_DIR)/$(RASTER_TEST).log
RASTER_CASE  := $(addprefix tests/cases/$(RASTER_TEST)/, params.hex stored.hex records.hex cmds.hex resid.hex \
                    expect.hex mbidx.hex fills.hex misses.hex)
RASTER_BENCH := $(RASTER_DIR)/obj/bench

.PHONY: raster-rate

$(RASTER_BENCH): $(FLOW_RTL) $(BENCH_SOURCES) $(MACRO_MODELS)
	$(call build_bench,$(RASTER_DIR),raster-rate,$(RASTER_JOBS))

raster-rate: $(RASTER_BENCH) $(RASTER_CASE)
	$(call require,timeout,$(RASTER_BENCH) $(RASTER_CASE))
	SECONDS=0; \
	timeout $(SIM_TIMEOUT) $(RASTER_BENCH) +test=$(RASTER_TEST) $(RASTER_ARGS) > $(RASTER_LOG) 2>&1; \
	status=$$?; echo "elapsed $$SECONDS s" >> $(RASTER_LOG); \
	grep '^case\|^raster\|^counters\|^fills\|^BENCH\|%Error\|^elapsed' $(RASTER_LOG) | head -60; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(RASTER_LOG) && ! grep -q '%Error' $(RASTER_LOG) \
	    || { echo "raster-rate: FAIL (status $$status), see $(RASTER_LOG)"; exit 1; }

# ----------------------------------------------------------------------------
# The bench runs that cover the RTL mends, on copies without each mend, and
# the runs that catch faults found at the ports, on copies with each fault
# ----------------------------------------------------------------------------

# $(call bench_negative,target,folder,patch,run,expected line,copy): a copy
# of rtl/ in folder with the patch applied, the bench built on it, and the
# run that must stop with the expected line; copy names the copy in the
# verdict line. The target fails if the patch does not apply, the bench
# does not build, or the run passes or fails otherwise.
define bench_negative
	$(call require,$(VERILATOR) patch timeout,$(3) $(CELL_SEQ_MODEL))
	rm -rf $(2) && mkdir -p $(2) && cp -r rtl $(2)/
	patch -p1 -s --no-backup-if-mismatch -F 0 -d $(2) < $(3) \
	    || { echo "$(1): FAIL: the patch does not apply"; exit 1; }
	$(VERILATOR) --binary --timing --assert -j $(NEG_JOBS) --timescale 1ns/1ps -Wno-fatal \
	    --x-assign unique --x-initial unique --top-module lmc_tb -Itb --Mdir $(2)/obj -o bench \
	    $(MACRO_MODELS) $(CELL_SEQ_MODEL) $(addprefix $(2)/,$(FLOW_RTL)) tb/lmc_tb.sv \
	    > $(2)/build.log 2>&1 \
	    || { grep '%Error' $(2)/build.log; echo "$(1): FAIL: compilation"; exit 1; }
	timeout $(SIM_TIMEOUT) $(2)/obj/bench +test=$(4) > $(2)/run.log 2>&1; \
	grep '^BENCH' $(2)/run.log | cut -c1-160; \
	grep -qF "$(5)" $(2)/run.log \
	    && echo "$(1): the run $(4) fails as expected $(6)" \
	    || { echo "$(1): FAIL: the run $(4) did not fail with: $(5)"; exit 1; }
endef

NEG_JOBS          ?= 3

# Each patch in tests/negative takes one mend out of a copy of rtl/ in
# build/mend_negative/NAME: discard_mode (lmc_seq_check writes iq_mode on
# a discard push), port_fields (lmc_regs loads the access fields only in
# STATE_IDLE) and size_wait (a PIC_SIZE write waits for STATUS.idle). The
# run that covers the mend must stop with its own failure line. Outside CI.

MEND_NEG_DIR      ?= build/mend_negative
MEND_NEG_NAMES    := discard_mode port_fields size_wait
MEND_NEG_RUN_discard_mode    := resid
MEND_NEG_RUN_port_fields     := reset_core
MEND_NEG_RUN_size_wait       := size_race
MEND_NEG_EXPECT_discard_mode := BENCH FAIL resid: discard after rst_n between a pair's commands, three headers: 387 of 448 residual beats taken
MEND_NEG_EXPECT_port_fields  := BENCH FAIL reset_core: write held by rst_n and cut by cfg_rst_n (step 1) leaves SCRATCH bad00bad
MEND_NEG_EXPECT_size_wait    := BENCH FAIL size_race: round 3 not complete within

.PHONY: mend-negative $(addprefix mend-negative-,$(MEND_NEG_NAMES))

mend-negative: $(addprefix mend-negative-,$(MEND_NEG_NAMES))
	@echo "mend-negative: PASS, each run failed on its copy for its own reason"

$(addprefix mend-negative-,$(MEND_NEG_NAMES)): mend-negative-%: tests/negative/%.patch $(FLOW_RTL) $(BENCH_SOURCES) $(MACRO_MODELS)
	$(call bench_negative,$@,$(MEND_NEG_DIR)/$*,tests/negative/$*.patch,$(MEND_NEG_RUN_$*),$(MEND_NEG_EXPECT_$*),without the mend)

# Each patch in tests/faults puts one fault into a copy of rtl/ in
# build/fault_negative/NAME, and the run that catches it must stop with its
# own failure line. rec_loaded_count adds 2 to list 1's count of loaded
# record sets in lmc_seq_rec, so that the record reader favours list 0;
# the lists run sends case mirror with the lists exchanged and finds beats
# that leave at other cycles. Run by CI.

FAULT_NEG_DIR     ?= build/fault_negative
FAULT_NEG_NAMES   := rec_loaded_count
FAULT_NEG_RUN_rec_loaded_count    := lists
FAULT_NEG_EXPECT_rec_loaded_count := BENCH FAIL lists: mirror: with the lists exchanged

.PHONY: fault-negative $(addprefix fault-negative-,$(FAULT_NEG_NAMES))

fault-negative: $(addprefix fault-negative-,$(FAULT_NEG_NAMES))
	@echo "fault-negative: PASS, each run failed on its copy for its own reason"

$(addprefix fault-negative-,$(FAULT_NEG_NAMES)): fault-negative-%: tests/faults/%.patch $(FLOW_RTL) $(BENCH_SOURCES) $(MACRO_MODELS)
	$(call bench_negative,$@,$(FAULT_NEG_DIR)/$*,tests/faults/$*.patch,$(FAULT_NEG_RUN_$*),$(FAULT_NEG_EXPECT_$*),with the fault)
