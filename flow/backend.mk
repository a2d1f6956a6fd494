# ============================================================================
# backend.mk : luma_mc physical flow from clock tree to GDS
# ============================================================================
# Included by the top Makefile after flow/flow.mk, whose FLOW_BUILD,
# PLACE_ODB and run_openroad it uses. The reports of a stage in both modes
# run in sessions of their own (flow/stage_report.tcl), apart from the
# stage, on fewer threads.

CTS_DIR       := $(FLOW_BUILD)/cts
ROUTE_DIR     := $(FLOW_BUILD)/route

TREE_ODB      := $(CTS_DIR)/4_1_tree.odb
CTS_ODB       := $(CTS_DIR)/4_cts.odb
GRT_ODB       := $(ROUTE_DIR)/5_1_grt.odb
ROUTE_ODB     := $(ROUTE_DIR)/5_2_route.odb
ECO_DIR       := $(FLOW_BUILD)/eco
ECO_ODB       := $(ECO_DIR)/6_final.odb
ECO_DEF       := $(ECO_DIR)/6_final.def
ECO_GDS       := $(ECO_DIR)/6_final.gds

CTS_REPORT    := $(CTS_DIR)/report/done
GRT_REPORT    := $(ROUTE_DIR)/report/done
ECO_REPORT    := $(ECO_DIR)/report/done

BACKEND_TCL   := $(FLOW_COMMON) flow/backend.tcl
VIEWS_TCL     := flow/views.tcl
STAGE_REPORT  := flow/stage_report.tcl scripts/clock_report.tcl scripts/memory_hold.tcl

ASAP7_DIR     := $(FLOW_HOME)/platforms/asap7
ASAP7_LEFS    := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(foreach m,fakeram_256x64 fakeram7_256x34 fakeregfile_64x64 fakeregfile_32x46,$(ASAP7_DIR)/lef/$(m).lef)
ASAP7_GDS     := $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Content stamps (flow/flow.mk): a stage is redone when its scripts or
# constraints change in content, or when the stage before it was redone.
CTS_STAMP     := $(call content_stamp,cts,flow/cts.tcl $(BACKEND_TCL) $(FLOW_SDC),$(FLOW_DONT_USE))
CTSR_STAMP    := $(call content_stamp,cts_repair,flow/cts_repair.tcl flow/clock_balance.tcl $(BACKEND_TCL) $(FLOW_SDC),$(FLOW_DONT_USE))
GRT_STAMP     := $(call content_stamp,route_global,flow/route_global.tcl $(BACKEND_TCL) $(FLOW_SDC),$(FLOW_DONT_USE))
ROUTE_STAMP   := $(call content_stamp,route,flow/route.tcl $(BACKEND_TCL),$(FLOW_DONT_USE))
ECO_REPAIR    ?= 1
ECO_STAMP     := $(call content_stamp,eco,flow/eco.tcl flow/flavour_swap.tcl flow/eco_extract.tcl flow/eco_names.tcl $(VIEWS_TCL) $(BACKEND_TCL) $(FLOW_SDC),$(FLOW_DONT_USE) ECO_REPAIR=$(ECO_REPAIR))
GDS_STAMP     := $(call content_stamp,gds,flow/backend.mk,$(FLOW_HOME))
BREPORT_STAMP := $(call content_stamp,backend_report,$(STAGE_REPORT) $(BACKEND_TCL) $(FLOW_SDC),$(FLOW_DONT_USE))

# Reports of one stage in both modes: stage database, parasitics source
define stage_reports
	$(call run_openroad,flow/stage_report.tcl,$(dir $(1))report/$(basename $(notdir $(1)))_func.log,STAGE_ODB=$(1) PARASITICS=$(2) REPORT_MODE=func)
	$(call run_openroad,flow/stage_report.tcl,$(dir $(1))report/$(basename $(notdir $(1)))_shift.log,STAGE_ODB=$(1) PARASITICS=$(2) REPORT_MODE=shift)
endef

.PHONY: cts route_global route eco eco_gds final backend_reports backend_clean

cts: $(CTS_ODB)
route_global: $(GRT_ODB)
route: $(ROUTE_ODB)
eco: $(ECO_ODB)
eco_gds: $(ECO_GDS)
final: $(ECO_ODB) $(ECO_GDS)
backend_reports: $(CTS_REPORT) $(GRT_REPORT) $(ECO_REPORT)

# ----------------------------------------------------------------------------
# Clock tree, routing
# ----------------------------------------------------------------------------

$(TREE_ODB): $(PLACE_ODB) $(CTS_STAMP)
	$(call run_openroad,flow/cts.tcl,$(CTS_DIR)/4_1_tree.log)

$(CTS_ODB): $(TREE_ODB) $(CTSR_STAMP)
	$(call run_openroad,flow/cts_repair.tcl,$(CTS_DIR)/4_cts.log)

$(GRT_ODB): $(CTS_ODB) $(GRT_STAMP)
	$(call run_openroad,flow/route_global.tcl,$(ROUTE_DIR)/5_1_grt.log)

$(ROUTE_ODB): $(GRT_ODB) $(ROUTE_STAMP)
	$(call run_openroad,flow/route.tcl,$(ROUTE_DIR)/5_2_route.log)

# Repair on the routed database with extracted parasitics: extraction in a
# session of its own (flow/eco_extract.tcl), then the repair, the route of
# what it changed, and fill (flow/eco.tcl). The sign-off reads this
# stage's database.
$(ECO_ODB): $(ROUTE_ODB) $(ECO_STAMP)
	$(call run_openroad,flow/eco_extract.tcl,$(ECO_DIR)/6_eco_extract.log)
	$(call run_openroad,flow/eco.tcl,$(ECO_DIR)/6_eco.log,ECO_REPAIR=$(ECO_REPAIR))

$(ECO_DEF): $(ECO_ODB)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The platform's def2stream merge with the platform's layer map. The
# technology file lists the LEFs relative to the DEF's folder, as KLayout
# reads them; the memories have no layout and stay empty instances.
# $(call stream_gds,folder): folder/6_final.def to folder/6_final.gds
define stream_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(ASAP7_DIR)/KLayout/asap7.lyt \
		--output $(1)/klayout.lyt \
		--lef-files $(ASAP7_LEFS) \
		--reference-dir $(1)
	set -o pipefail; SECONDS=0; GDS_ALLOW_EMPTY='fake.*' klayout -zz \
		-rd design_name=luma_mc \
		-rd in_def=$(1)/6_final.def \
		-rd in_files="$(ASAP7_GDS)" \
		-rd seal_file="" \
		-rd out_file=$(1)/6_final.gds \
		-rd tech_file=$(1)/klayout.lyt \
		-rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/6_gds.log; \
	status=$$?; echo "elapsed $$SECONDS s" | tee -a $(1)/6_gds.log; exit $$status
	! grep -q "has no matching GDS/OAS cell\|Found orphan cell" $(1)/6_gds.log
endef

$(ECO_GDS): $(ECO_DEF) $(GDS_STAMP)
	$(call stream_gds,$(ECO_DIR))

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Results repeat at a fixed thread count, so each layout stage names its
# own: the stages from the floorplan to detailed routing run on 12 threads
# (detailed routing takes about 27 GB), the ECO stage on 8 and the stage
# reports on 4. A FLOW_THREADS given on make's command line (CI's placement)
# overrides them.
$(FLOORPLAN_ODB) $(PDN_ODB) $(GPL_ODB) $(SPARE_ODB) $(SCAN_ODB) $(PLACE_ODB) $(TREE_ODB) $(CTS_ODB) $(GRT_ODB) $(ROUTE_ODB): FLOW_THREADS := 12
$(ECO_ODB): FLOW_THREADS := 8

$(CTS_REPORT) $(GRT_REPORT) $(ECO_REPORT): FLOW_THREADS := 4

$(CTS_REPORT): $(CTS_ODB) $(BREPORT_STAMP)
	$(call stage_reports,$(CTS_ODB),placement)
	touch $@

$(GRT_REPORT): $(GRT_ODB) $(BREPORT_STAMP)
	$(call stage_reports,$(GRT_ODB),global_routing)
	touch $@

$(ECO_REPORT): $(ECO_ODB) $(BREPORT_STAMP)
	$(call stage_reports,$(ECO_ODB),extraction)
	touch $@

backend_clean:
	rm -rf $(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR)
