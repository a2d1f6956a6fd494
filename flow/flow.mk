# ============================================================================
# flow.mk : luma_mc physical flow from synthesis to placement
# ============================================================================
# Included by the top Makefile. FLOW_BUILD selects the build folder and
# FLOW_RTL the sources, so that a scratch run can use other ones. A stage
# is redone when its inputs' content changes, not their dates: the checkout
# is new in every session while the build folder is kept.

FLOW_HOME     ?= /opt/orfs/flow
FLOW_BUILD    ?= build/luma_mc
FLOW_THREADS  ?= $(or $(THREADS),8)
FLOW_RTL      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SYNTH_DIR     := $(FLOW_BUILD)/synth
FLOORPLAN_DIR := $(FLOW_BUILD)/floorplan
PLACE_DIR     := $(FLOW_BUILD)/place

SYNTH_V       := $(SYNTH_DIR)/1_synth.v
FLOORPLAN_ODB := $(FLOORPLAN_DIR)/2_1_floorplan.odb
PDN_ODB       := $(FLOORPLAN_DIR)/2_2_pdn.odb
GPL_ODB       := $(PLACE_DIR)/3_1_global.odb
SPARE_ODB     := $(PLACE_DIR)/3_1_spares.odb
SCAN_ODB      := $(PLACE_DIR)/3_2_scan.odb
PLACE_ODB     := $(PLACE_DIR)/3_3_place.odb
PLACE_REPORT  := $(PLACE_DIR)/report/done

FLOW_SDC      := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
FLOW_COMMON   := flow/common.tcl

# The stages read the functional constraints (apply_settings), the reports
# both modes.
STAGE_SDC     := constraints/func.sdc constraints/common.sdc

# $(call content_stamp,stage,input files,settings) rewrites the stage's
# stamp when the sha256 of its inputs and settings changes, and gives its
# name. A stage depends on its stamp and on the previous stage's database,
# whose date is kept with the build folder. The stamps are made when the
# makefile is read, so that make -n plans from them too.
STAMP_DIR     := $(FLOW_BUILD)/stamps

content_stamp = $(strip $(shell sh scripts/content_stamp.sh $(STAMP_DIR)/$(1).sha256 '$(3)' $(2)) \
	$(if $(filter 0,$(.SHELLSTATUS)),,$(error content stamp of stage $(1) failed)))

# Synthesis reads of design.json only its list of RTL files, whose names and
# content the stamp holds; the bench's entries there do not restamp it.
SYNTH_STAMP     := $(call content_stamp,synth,$(FLOW_RTL) flow/config.mk flow/synth.tcl,$(FLOW_HOME) $(FLOW_DONT_USE))
FLOORPLAN_STAMP := $(call content_stamp,floorplan,flow/floorplan.tcl $(FLOW_COMMON) $(STAGE_SDC),$(FLOW_DONT_USE))
PDN_STAMP       := $(call content_stamp,pdn,flow/pdn.tcl $(FLOW_COMMON) $(STAGE_SDC),$(FLOW_DONT_USE))
GPL_STAMP       := $(call content_stamp,place_global,flow/place_global.tcl $(FLOW_COMMON) $(STAGE_SDC),$(FLOW_DONT_USE))
SPARE_STAMP     := $(call content_stamp,spares,flow/place_spares.tcl $(FLOW_COMMON) $(STAGE_SDC),$(FLOW_DONT_USE))
SCAN_STAMP      := $(call content_stamp,scan,flow/scan_stitch.tcl $(FLOW_COMMON) $(STAGE_SDC),$(FLOW_DONT_USE))
PLACE_STAMP     := $(call content_stamp,place,flow/place_repair.tcl $(FLOW_COMMON) $(STAGE_SDC),$(FLOW_DONT_USE))
REPORT_STAMP    := $(call content_stamp,place_report,flow/place_report.tcl $(FLOW_COMMON) $(FLOW_SDC) \
	scripts/utilization.tcl scripts/slvt_share.tcl scripts/cell_count.tcl scripts/layout_image.tcl,$(FLOW_DONT_USE))

# Each stage runs with a fixed thread count and keeps its log beside its
# database; the log ends with the stage's run time. The third argument adds
# environment settings.
define run_openroad
	mkdir -p $(dir $(2)); set -o pipefail; SECONDS=0; \
	FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) FLOW_DONT_USE="$(FLOW_DONT_USE)" $(3) \
	openroad -exit -no_init -threads $(FLOW_THREADS) $(1) 2>&1 | tee $(2); \
	status=$$?; echo "elapsed $$SECONDS s" | tee -a $(2); exit $$status
endef

.PHONY: synth floorplan pdn place_global spares scan place place_report flow_clean

synth: $(SYNTH_V)
floorplan: $(FLOORPLAN_ODB)
pdn: $(PDN_ODB)
place_global: $(GPL_ODB)
spares: $(SPARE_ODB)
scan: $(SCAN_ODB)
place: $(PLACE_ODB)
place_report: $(PLACE_REPORT)

# ----------------------------------------------------------------------------
# Synthesis (ORFS yosys steps)
# ----------------------------------------------------------------------------

ORFS_SYNTH = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	FLOW_HOME=$(FLOW_HOME) \
	VERILOG_FILES="$(abspath $(FLOW_RTL))" \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	RESULTS_DIR=$(abspath $(SYNTH_DIR)) \
	LOG_DIR=$(abspath $(SYNTH_DIR))/log \
	REPORTS_DIR=$(abspath $(SYNTH_DIR))/report \
	OBJECTS_DIR=$(abspath $(SYNTH_DIR))/objects

$(SYNTH_V): $(SYNTH_STAMP)
	mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_DIR)/1_1_yosys_canonicalize.rtlil $(SYNTH_DIR)/1_2_yosys.v
	SECONDS=0; $(ORFS_SYNTH) $(abspath $(SYNTH_DIR))/1_2_yosys.v && \
	cp $(SYNTH_DIR)/1_2_yosys.v $@ && \
	echo "elapsed $$SECONDS s" | tee $(SYNTH_DIR)/elapsed.txt
	set -o pipefail; INPUT=$@ openroad -exit -no_init scripts/cell_count.tcl 2>&1 | tee $(SYNTH_DIR)/cell_count.txt

# ----------------------------------------------------------------------------
# Floorplan, power grid, placement
# ----------------------------------------------------------------------------

$(FLOORPLAN_ODB): $(SYNTH_V) $(FLOORPLAN_STAMP)
	$(call run_openroad,flow/floorplan.tcl,$(FLOORPLAN_DIR)/2_1_floorplan.log)

$(PDN_ODB): $(FLOORPLAN_ODB) $(PDN_STAMP)
	$(call run_openroad,flow/pdn.tcl,$(FLOORPLAN_DIR)/2_2_pdn.log)

$(GPL_ODB): $(PDN_ODB) $(GPL_STAMP)
	$(call run_openroad,flow/place_global.tcl,$(PLACE_DIR)/3_1_global.log)

# Spare cell groups, placed by query after global placement (plan, spare
# cells)
$(SPARE_ODB): $(GPL_ODB) $(SPARE_STAMP)
	$(call run_openroad,flow/place_spares.tcl,$(PLACE_DIR)/3_1_spares.log)

$(SCAN_ODB): $(SPARE_ODB) $(SCAN_STAMP)
	$(call run_openroad,flow/scan_stitch.tcl,$(PLACE_DIR)/3_2_scan.log)

$(PLACE_ODB): $(SCAN_ODB) $(PLACE_STAMP)
	$(call run_openroad,flow/place_repair.tcl,$(PLACE_DIR)/3_3_place.log)

$(PLACE_REPORT): $(PLACE_ODB) $(REPORT_STAMP)
	mkdir -p $(dir $@)
	$(call run_openroad,flow/place_report.tcl,$(PLACE_DIR)/report/3_3_report_func.log,REPORT_MODE=func)
	$(call run_openroad,flow/place_report.tcl,$(PLACE_DIR)/report/3_3_report_shift.log,REPORT_MODE=shift)
	set -o pipefail; export INPUT=$(PLACE_ODB); \
	openroad -exit -no_init scripts/utilization.tcl 2>&1 | tee $(PLACE_DIR)/report/utilization.txt && \
	openroad -exit -no_init scripts/slvt_share.tcl  2>&1 | tee $(PLACE_DIR)/report/slvt_share.txt && \
	openroad -exit -no_init scripts/cell_count.tcl  2>&1 | tee $(PLACE_DIR)/report/cell_count.txt && \
	OUTPUT=$(PLACE_DIR)/report/place.png QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -gui scripts/layout_image.tcl 2>&1 | tee $(PLACE_DIR)/report/layout_image.log
	touch $@

flow_clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR)
