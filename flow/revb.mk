# ============================================================================
# revb.mk : revision B stage and its reports
# ============================================================================
# Included by the top Makefile after flow/backend.mk, whose ECO_ODB,
# stream_gds, run_openroad and content stamps it uses. The stage reads the
# base's final database and leaves it as it is.

REVB_DIR       := $(FLOW_BUILD)/revb
REVB_ODB       := $(REVB_DIR)/6_final.odb
REVB_DEF       := $(REVB_DIR)/6_final.def
REVB_NETLIST   := $(REVB_DIR)/6_final.v
REVB_GDS       := $(REVB_DIR)/6_final.gds
REVB_REPORT    := $(REVB_DIR)/report/done
REVB_CONFIG    := signoff/luma_mc_revb.toml
REVB_RUNS      ?= runs/revb

REVB_SDC       := constraints/func_revb.sdc constraints/shift_revb.sdc $(FLOW_SDC)
REVB_TCL       := flow/revb.tcl flow/revb_extract.tcl flow/revb_common.tcl flow/revb_hold.tcl flow/flavour_swap.tcl \
	$(VIEWS_TCL) $(BACKEND_TCL)

REVB_STAMP     := $(call content_stamp,revb,$(REVB_TCL) $(REVB_SDC),$(FLOW_DONT_USE))
RREPORT_STAMP  := $(call content_stamp,revb_report,flow/revb_extract.tcl flow/revb_common.tcl \
	scripts/clock_tree_compare.tcl $(BACKEND_TCL) $(REVB_SDC),$(FLOW_DONT_USE))

# On a machine that runs one detailed route at a time, ROUTE_LOCK names a
# lock file that the routing session waits for (flock).
ROUTE_LOCK     ?=
ROUTE_WRAPPER  := $(if $(ROUTE_LOCK),flock $(ROUTE_LOCK))

.PHONY: revb revb_signoff revb_clean

revb: $(REVB_ODB) $(REVB_GDS) $(REVB_REPORT)

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------

# The base's extraction and port slack in a session of their own
# (revb_extract.tcl), then the pin move, repair and route (revb.tcl):
# extraction in the routing session would drop the router's patches. The
# routed database is then extracted in its own session, and the hold step
# (revb_hold.tcl) mends hold by threshold flavour on those parasitics.
# The stage's detailed route revisits the whole die (about 27 GB), so it
# runs on the routing stage's 12 threads; results repeat at that count.
$(REVB_ODB): FLOW_THREADS := 12

$(REVB_ODB): $(ECO_ODB) $(REVB_STAMP)
	$(call run_openroad,flow/revb_extract.tcl,$(REVB_DIR)/6_revb_extract_base.log,REVB_STAGE=base)
	$(call run_openroad,flow/revb.tcl,$(REVB_DIR)/6_revb.log,$(ROUTE_WRAPPER))
	$(call run_openroad,flow/revb_extract.tcl,$(REVB_DIR)/6_revb_extract_routed.log,REVB_STAGE=revb)
	$(call run_openroad,flow/revb_hold.tcl,$(REVB_DIR)/6_revb_hold.log)
	mkdir -p $(REVB_RUNS)
	cp $(REVB_DIR)/report/touched_instances.txt $(REVB_RUNS)/touched_instances.txt

$(REVB_DEF) $(REVB_NETLIST): $(REVB_ODB)

$(REVB_GDS): $(REVB_DEF) $(GDS_STAMP)
	$(call stream_gds,$(REVB_DIR))

# ----------------------------------------------------------------------------
# Reports: port slack and the clock tree against the base
# ----------------------------------------------------------------------------

# Revision B's own extraction and port slack, then the clock tree of both
# databases, one corner per session, and their comparison.
# $(call clock_record,database,spef,sdc,corner,record name)
define clock_record
	$(call run_openroad,scripts/clock_tree_compare.tcl,$(REVB_DIR)/clock/$(5).log,CLOCK_COMPARE_STEP=record \
		CLOCK_COMPARE_ODB=$(1) CLOCK_COMPARE_SPEF=$(2) CLOCK_COMPARE_SDC=$(3) CLOCK_COMPARE_CORNER=$(4) \
		CLOCK_COMPARE_RECORD=$(REVB_DIR)/clock/$(5).txt)
endef

$(REVB_REPORT): private FLOW_THREADS := 4

$(REVB_REPORT): $(REVB_ODB) $(RREPORT_STAMP)
	$(call run_openroad,flow/revb_extract.tcl,$(REVB_DIR)/6_revb_extract.log,REVB_STAGE=revb)
	$(call clock_record,$(ECO_ODB),$(REVB_DIR)/report/6_base.spef,func,SS,base_SS)
	$(call clock_record,$(ECO_ODB),$(REVB_DIR)/report/6_base.spef,func,FF,base_FF)
	$(call clock_record,$(REVB_ODB),$(REVB_DIR)/report/6_final.spef,func_revb,SS,revb_SS)
	$(call clock_record,$(REVB_ODB),$(REVB_DIR)/report/6_final.spef,func_revb,FF,revb_FF)
	mkdir -p $(REVB_RUNS)
	$(call run_openroad,scripts/clock_tree_compare.tcl,$(REVB_DIR)/clock/compare.log,CLOCK_COMPARE_STEP=compare \
		CLOCK_COMPARE_BASE_SS=$(REVB_DIR)/clock/base_SS.txt CLOCK_COMPARE_BASE_FF=$(REVB_DIR)/clock/base_FF.txt \
		CLOCK_COMPARE_REVB_SS=$(REVB_DIR)/clock/revb_SS.txt CLOCK_COMPARE_REVB_FF=$(REVB_DIR)/clock/revb_FF.txt \
		CLOCK_COMPARE_REPORT=$(REVB_RUNS)/clock_tree_compare.txt)
	cat $(REVB_DIR)/report/base_port_slack.txt $(REVB_DIR)/report/revb_port_slack.txt > $(REVB_RUNS)/port_slack.txt
	touch $@

# ----------------------------------------------------------------------------
# Stage reports of revision B: slack, clock tree, memory clock branch and
# memory hold in its own modes, as the base's ECO_REPORT gives them
# ----------------------------------------------------------------------------

REVB_STAGE_REPORT := $(REVB_DIR)/report/stage_done

$(REVB_STAGE_REPORT): private FLOW_THREADS := 4

$(REVB_STAGE_REPORT): $(REVB_ODB) $(BREPORT_STAMP)
	$(call run_openroad,flow/stage_report.tcl,$(REVB_DIR)/report/6_final_func_revb.log,STAGE_ODB=$(REVB_ODB) PARASITICS=extraction REPORT_MODE=func_revb)
	$(call run_openroad,flow/stage_report.tcl,$(REVB_DIR)/report/6_final_shift_revb.log,STAGE_ODB=$(REVB_ODB) PARASITICS=extraction REPORT_MODE=shift_revb)
	touch $@

# The project's own measures (flow/check.mk) on revision B's database
.PHONY: revb-checks

revb-checks: $(REVB_STAGE_REPORT)
	$(MAKE) --no-print-directory project-checks CHECKS_ODB=$(REVB_ODB) CHECKS_REPORT=$(REVB_STAGE_REPORT) CHECKS_REVISION=revb

# ----------------------------------------------------------------------------
# Sign-off of the revision B variant
# ----------------------------------------------------------------------------

revb_signoff: revb
	$(SIGNOFF) run $(REVB_CONFIG) -j $(THREADS) $(RECORD)

revb_clean:
	rm -rf $(REVB_DIR)
