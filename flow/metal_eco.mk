# ============================================================================
# metal_eco.mk : metal-only change on a revision's final database
# ============================================================================
# Included by the top Makefile after flow/backend.mk and flow/revb.mk,
# whose run_openroad, stream_gds, ASAP7_LEFS, GDS_STAMP, content_stamp,
# ECO_ODB and REVB_ODB it uses.
#
# $(call metal_eco,start odb,change script,folder,environment) makes a
# metal-only change in five sessions, with working files in
# folder/metal_eco:
#   1. flow/metal_eco.tcl         patch: the change script on the start
#                                 database; changed nets lose their wires
#   2. flow/metal_eco_route.tcl   route of the changed nets in a scratch
#                                 session from the DEF, every other net
#                                 held as special wires, around the places
#                                 that earlier attempts' checks found
#   3. flow/metal_eco_held.py     the held wiring equals the patched wiring
#   4. flow/metal_eco_splice.tcl  new wires into the patched database:
#                                 folder/6_final.odb, .def and .v; the
#                                 router's checker on the new wiring
#   (steps 2 to 4 repeat until the checker finds no marker on a changed
#   net, six attempts at most)
#   5. flow/metal_eco_compare.tcl report (folder/metal_eco/report.txt):
#                                 changed nets and their layers, every
#                                 other net's wiring and every cell against
#                                 the start
# The fourth argument adds environment settings for the change script.
# A run starts by removing the folder's earlier working files and views.
# The GDS is the flow's (stream_gds of flow/backend.mk), from folder's DEF.
# Every step stops the make on a failure.

METAL_ECO_SCRIPTS := flow/metal_eco.tcl flow/metal_eco_route.tcl flow/metal_eco_splice.tcl \
                     flow/metal_eco_compare.tcl flow/metal_eco_wires.tcl flow/metal_eco_held.py \
                     $(FLOW_COMMON) flow/views.tcl

define metal_eco
	rm -rf $(3)/metal_eco $(3)/6_final.odb $(3)/6_final.def $(3)/6_final.v $(3)/6_final.gds
	mkdir -p $(3)/metal_eco
	$(call run_openroad,flow/metal_eco.tcl,$(3)/metal_eco/1_patch.log,METAL_ECO_START=$(1) METAL_ECO_WORK=$(3)/metal_eco CHANGE_TCL=$(2) $(4))
	$(foreach attempt,$(METAL_ECO_ATTEMPTS),$(call metal_eco_attempt,$(3),$(attempt)))
	test -f $(3)/metal_eco/clean || { echo "metal_eco: markers on changed nets after $(lastword $(METAL_ECO_ATTEMPTS)) attempts ($(3)/metal_eco/check.txt)"; exit 1; }
	$(call run_openroad,flow/metal_eco_compare.tcl,$(3)/metal_eco/5_compare.log,METAL_ECO_START=$(1) METAL_ECO_WORK=$(3)/metal_eco METAL_ECO_DIR=$(3))
endef

# Steps 2 to 4 are one attempt: the splice session runs the router's
# checker over the new wiring and writes metal_eco/clean when no marker
# names a changed net; otherwise the markers' places go to avoid.txt and
# the next attempt routes around them. An attempt after a clean one does
# nothing; six attempts at most.
METAL_ECO_ATTEMPTS := 1 2 3 4 5 6

# $(call metal_eco_attempt,folder,attempt number)
define metal_eco_attempt
	if [ ! -f $(1)/metal_eco/clean ]; then $(call run_openroad,flow/metal_eco_route.tcl,$(1)/metal_eco/2_route_$(2).log,METAL_ECO_WORK=$(1)/metal_eco); fi
	if [ ! -f $(1)/metal_eco/clean ]; then set -o pipefail; python3 flow/metal_eco_held.py $(foreach lef,$(ASAP7_LEFS),--lef $(lef)) \
		$(1)/metal_eco/patched.def $(1)/metal_eco/held.def $(1)/metal_eco/held.txt 2>&1 | tee $(1)/metal_eco/3_held_$(2).log; fi
	if [ ! -f $(1)/metal_eco/clean ]; then $(call run_openroad,flow/metal_eco_splice.tcl,$(1)/metal_eco/4_splice_$(2).log,METAL_ECO_WORK=$(1)/metal_eco METAL_ECO_DIR=$(1)); fi

endef

# ----------------------------------------------------------------------------
# Change requests by metal only: CR1 (eco1 on the base, revb_eco1 on
# revision B) and CR2 after it (eco2 on eco1, revb_eco2 on revb_eco1)
# ----------------------------------------------------------------------------

# The delta comes from the start database's own netlist (eco/cr1_metal,
# eco/cr2_metal), and flow/spare_change.tcl maps it onto the nearest free
# spares.
SPARE_CHANGE_TCL := flow/spare_change.tcl
DELTA_PY_cr1     := eco/cr1_metal/find_delta.py eco/cr1_metal/netlist_cone.py
DELTA_PY_cr2     := eco/cr2_metal/find_delta.py $(DELTA_PY_cr1)

# $(call metal_eco_variant,name,start odb,change,change name): rules for
# $(FLOW_BUILD)/name, with variables METAL_name_DIR, _ODB, _DEF, _GDS and a
# target name; change is cr1 or cr2, and change name CR1 or CR2.
define metal_eco_variant
METAL_$(1)_DIR   := $(FLOW_BUILD)/$(1)
METAL_$(1)_ODB   := $(FLOW_BUILD)/$(1)/6_final.odb
METAL_$(1)_DEF   := $(FLOW_BUILD)/$(1)/6_final.def
METAL_$(1)_GDS   := $(FLOW_BUILD)/$(1)/6_final.gds
METAL_$(1)_STAMP := $$(call content_stamp,metal_eco_$(1),$(METAL_ECO_SCRIPTS) $(SPARE_CHANGE_TCL) $(DELTA_PY_$(3)),$(FLOW_DONT_USE))

# The routing session's result repeats at a fixed thread count: 8, as the
# base's ECO stage. A FLOW_THREADS on make's command line overrides it.
$$(METAL_$(1)_ODB): FLOW_THREADS := 8

$$(METAL_$(1)_ODB): $(2) $$(METAL_$(1)_STAMP)
	mkdir -p $$(METAL_$(1)_DIR)
	set -o pipefail; python3 eco/$(3)_metal/find_delta.py $(basename $(2)).v $$(METAL_$(1)_DIR)/$(3)_delta.tcl 2>&1 | tee $$(METAL_$(1)_DIR)/$(3)_delta.log
	$$(call metal_eco,$(2),$(SPARE_CHANGE_TCL),$$(METAL_$(1)_DIR),CHANGE_NAME=$(4) CHANGE_DELTA=$$(METAL_$(1)_DIR)/$(3)_delta.tcl)

$$(METAL_$(1)_DEF): $$(METAL_$(1)_ODB)

$$(METAL_$(1)_GDS): $$(METAL_$(1)_DEF) $$(GDS_STAMP)
	$$(call stream_gds,$$(METAL_$(1)_DIR))

.PHONY: $(1)
$(1): $$(METAL_$(1)_ODB) $$(METAL_$(1)_GDS)
endef

$(eval $(call metal_eco_variant,eco1,$(ECO_ODB),cr1,CR1))
$(eval $(call metal_eco_variant,revb_eco1,$(REVB_ODB),cr1,CR1))
$(eval $(call metal_eco_variant,eco2,$(METAL_eco1_ODB),cr2,CR2))
$(eval $(call metal_eco_variant,revb_eco2,$(METAL_revb_eco1_ODB),cr2,CR2))

# ----------------------------------------------------------------------------
# The empty change on the base's final database
# ----------------------------------------------------------------------------

# The method run with a change script that changes nothing: no net may be
# routed again and the comparison must find every net and cell as it was
# (design review, finding S1).
METAL_EMPTY_DIR   := $(FLOW_BUILD)/eco_empty
METAL_EMPTY_ODB   := $(METAL_EMPTY_DIR)/6_final.odb
METAL_EMPTY_STAMP := $(call content_stamp,metal_eco_empty,$(METAL_ECO_SCRIPTS) eco/empty_change.tcl,$(FLOW_DONT_USE))

$(METAL_EMPTY_ODB): FLOW_THREADS := 8

$(METAL_EMPTY_ODB): $(ECO_ODB) $(METAL_EMPTY_STAMP)
	$(call metal_eco,$(ECO_ODB),eco/empty_change.tcl,$(METAL_EMPTY_DIR))

.PHONY: metal_eco_empty
metal_eco_empty: $(METAL_EMPTY_ODB)

# ----------------------------------------------------------------------------
# Sign-off of the ECO variants
# ----------------------------------------------------------------------------

# RECORD as for the base (Makefile): --record renews runs/signoff.csv.
.PHONY: eco1_signoff revb_eco1_signoff eco2_signoff revb_eco2_signoff
eco1_signoff: eco1 eco1-synth
	$(SIGNOFF) run signoff/luma_mc_eco1.toml -j $(THREADS) $(RECORD)

revb_eco1_signoff: revb_eco1 eco1-synth
	$(SIGNOFF) run signoff/luma_mc_revb_eco1.toml -j $(THREADS) $(RECORD)

eco2_signoff: eco2 cr2-synth
	$(SIGNOFF) run signoff/luma_mc_eco2.toml -j $(THREADS) $(RECORD)

revb_eco2_signoff: revb_eco2 cr2-synth
	$(SIGNOFF) run signoff/luma_mc_revb_eco2.toml -j $(THREADS) $(RECORD)

# ----------------------------------------------------------------------------
# Clock tree of each ECO variant against its revision
# ----------------------------------------------------------------------------

# $(call metal_eco_clock,variant,start odb,start sign-off folder,mode,start
# label,start tag): scripts/clock_tree_compare.tcl on the revision's and the
# variant's final databases, one corner a session, each with the
# parasitics of its own sign-off run (build/signoff/NAME/parasitics), into
# runs/variant/clock_tree_compare.txt. Run after both sign-off runs.
define metal_eco_clock
.PHONY: $(1)-clock
$(1)-clock: private FLOW_THREADS := 4
$(1)-clock: $$(METAL_$(1)_ODB)
	mkdir -p $(FLOW_BUILD)/$(1)/clock runs/$(1)
	$$(call run_openroad,scripts/clock_tree_compare.tcl,$(FLOW_BUILD)/$(1)/clock/start_SS.log,CLOCK_COMPARE_STEP=record \
		CLOCK_COMPARE_ODB=$(2) CLOCK_COMPARE_SPEF=build/signoff/$(3)/parasitics/SS.spef CLOCK_COMPARE_SDC=$(4) \
		CLOCK_COMPARE_CORNER=SS CLOCK_COMPARE_RECORD=$(FLOW_BUILD)/$(1)/clock/start_SS.txt)
	$$(call run_openroad,scripts/clock_tree_compare.tcl,$(FLOW_BUILD)/$(1)/clock/start_FF.log,CLOCK_COMPARE_STEP=record \
		CLOCK_COMPARE_ODB=$(2) CLOCK_COMPARE_SPEF=build/signoff/$(3)/parasitics/FF.spef CLOCK_COMPARE_SDC=$(4) \
		CLOCK_COMPARE_CORNER=FF CLOCK_COMPARE_RECORD=$(FLOW_BUILD)/$(1)/clock/start_FF.txt)
	$$(call run_openroad,scripts/clock_tree_compare.tcl,$(FLOW_BUILD)/$(1)/clock/change_SS.log,CLOCK_COMPARE_STEP=record \
		CLOCK_COMPARE_ODB=$$(METAL_$(1)_ODB) CLOCK_COMPARE_SPEF=build/signoff/luma_mc-$(1)/parasitics/SS.spef CLOCK_COMPARE_SDC=$(4) \
		CLOCK_COMPARE_CORNER=SS CLOCK_COMPARE_RECORD=$(FLOW_BUILD)/$(1)/clock/change_SS.txt)
	$$(call run_openroad,scripts/clock_tree_compare.tcl,$(FLOW_BUILD)/$(1)/clock/change_FF.log,CLOCK_COMPARE_STEP=record \
		CLOCK_COMPARE_ODB=$$(METAL_$(1)_ODB) CLOCK_COMPARE_SPEF=build/signoff/luma_mc-$(1)/parasitics/FF.spef CLOCK_COMPARE_SDC=$(4) \
		CLOCK_COMPARE_CORNER=FF CLOCK_COMPARE_RECORD=$(FLOW_BUILD)/$(1)/clock/change_FF.txt)
	$$(call run_openroad,scripts/clock_tree_compare.tcl,$(FLOW_BUILD)/$(1)/clock/compare.log,CLOCK_COMPARE_STEP=compare \
		CLOCK_COMPARE_BASE_SS=$(FLOW_BUILD)/$(1)/clock/start_SS.txt CLOCK_COMPARE_BASE_FF=$(FLOW_BUILD)/$(1)/clock/start_FF.txt \
		CLOCK_COMPARE_REVB_SS=$(FLOW_BUILD)/$(1)/clock/change_SS.txt CLOCK_COMPARE_REVB_FF=$(FLOW_BUILD)/$(1)/clock/change_FF.txt \
		CLOCK_COMPARE_START="$(5)" CLOCK_COMPARE_CHANGE="$(1)" CLOCK_COMPARE_START_TAG=$(6) CLOCK_COMPARE_CHANGE_TAG=$(1) \
		CLOCK_COMPARE_NOTE="Generated by scripts/clock_tree_compare.tcl (make $(1)-clock): one corner per session and each database with the parasitics of its own sign-off run. Arrivals are midway between early and late." \
		CLOCK_COMPARE_REPORT=runs/$(1)/clock_tree_compare.txt)
endef

$(eval $(call metal_eco_clock,eco1,$(ECO_ODB),luma_mc,func,the base,base))
$(eval $(call metal_eco_clock,revb_eco1,$(REVB_ODB),luma_mc-revb,func_revb,revision B,revb))
$(eval $(call metal_eco_clock,eco2,$(METAL_eco1_ODB),luma_mc-eco1,func,eco1,eco1))
$(eval $(call metal_eco_clock,revb_eco2,$(METAL_revb_eco1_ODB),luma_mc-revb_eco1,func_revb,revb_eco1,revb_eco1))

# ----------------------------------------------------------------------------
# The project's own checks on the ECO variants
# ----------------------------------------------------------------------------

# The floorplan, pin, scan and spare rules (the spare gates that CR1 and
# CR2 used are counted, not held to their ties), utilization and the cell count of
# the variant's final database, into FLOW_BUILD/variant/checks.
define metal_eco_checks
.PHONY: $(1)-checks
$(1)-checks: $$(METAL_$(1)_ODB)
	mkdir -p $(FLOW_BUILD)/$(1)/checks
	set -o pipefail; export INPUT=$$(METAL_$(1)_ODB); \
	openroad -exit -no_init scripts/utilization.tcl 2>&1 | tee $(FLOW_BUILD)/$(1)/checks/utilization.txt && \
	openroad -exit -no_init scripts/cell_count.tcl  2>&1 | tee $(FLOW_BUILD)/$(1)/checks/cell_count.txt && \
	CHECK_REVISION=$(2) openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/$(1)/checks/check_floorplan.txt
endef

$(eval $(call metal_eco_checks,eco1,base))
$(eval $(call metal_eco_checks,revb_eco1,revb))
$(eval $(call metal_eco_checks,eco2,base))
$(eval $(call metal_eco_checks,revb_eco2,revb))

# ----------------------------------------------------------------------------
# The method's own checks on bad inputs
# ----------------------------------------------------------------------------

# Each check of the metal-only method is run once on a bad copy of eco1's
# files and must fail for the reason given; a check that passes, or fails
# for another reason (a missing file, a crash), fails this target:
#   nets:  eco1's change list without its first net: the comparison
#          (metal_eco_compare.tcl) must list that net as differing;
#   cells: eco1's final database with its first spare cell moved one site
#          east (metal_eco_bad_cell.tcl): the comparison must list that
#          cell as changed;
#   held:  eco1's held DEF with one wire segment of the first held signal
#          net 2 um longer (metal_eco_bad_def.py): metal_eco_held.py must
#          end with status 1 and count differences.
# The router's checker in the splice step was seen to fail on real
# wiring (runs/runs.rst, sections 2.33 and 2.35). Summary in
# runs/eco1/metal_eco_negative.txt.
METAL_NEG_DIR    := $(FLOW_BUILD)/eco1_negative
METAL_NEG_REPORT := runs/eco1/metal_eco_negative.txt
METAL_NEG_FILES  := route.txt held.txt check.txt clean avoid.txt

.PHONY: metal-eco-negative
metal-eco-negative: private FLOW_THREADS := 4
metal-eco-negative: $(METAL_eco1_ODB)
	rm -rf $(METAL_NEG_DIR)
	mkdir -p $(METAL_NEG_DIR)/nets/metal_eco $(METAL_NEG_DIR)/cells/metal_eco $(METAL_NEG_DIR)/held runs/eco1
	for file in $(METAL_NEG_FILES); do \
		if [ -f $(METAL_eco1_DIR)/metal_eco/$$file ]; then \
			cp $(METAL_eco1_DIR)/metal_eco/$$file $(METAL_NEG_DIR)/nets/metal_eco/ && \
			cp $(METAL_eco1_DIR)/metal_eco/$$file $(METAL_NEG_DIR)/cells/metal_eco/ || exit 1; \
		fi; \
	done
	cp $(METAL_eco1_DIR)/metal_eco/changed_nets.txt $(METAL_NEG_DIR)/cells/metal_eco/
	awk '/^#/ || dropped { print; next } { dropped = 1 }' $(METAL_eco1_DIR)/metal_eco/changed_nets.txt \
		> $(METAL_NEG_DIR)/nets/metal_eco/changed_nets.txt
	grep -v '^#' $(METAL_eco1_DIR)/metal_eco/changed_nets.txt | head -1 | cut -d' ' -f1 > $(METAL_NEG_DIR)/nets/dropped.txt
	test -s $(METAL_NEG_DIR)/nets/dropped.txt
	if ( $(call run_openroad,flow/metal_eco_compare.tcl,$(METAL_NEG_DIR)/nets/compare.log,METAL_ECO_START=$(ECO_ODB) \
		METAL_ECO_WORK=$(METAL_NEG_DIR)/nets/metal_eco METAL_ECO_DIR=$(METAL_eco1_DIR)) ); then \
		echo "metal-eco-negative: the comparison passed a change list without $$(cat $(METAL_NEG_DIR)/nets/dropped.txt)"; exit 1; fi
	grep -qxF "  differs: $$(cat $(METAL_NEG_DIR)/nets/dropped.txt)" $(METAL_NEG_DIR)/nets/metal_eco/report.txt
	( $(call run_openroad,flow/metal_eco_bad_cell.tcl,$(METAL_NEG_DIR)/cells/bad_cell.log,BAD_CELL_INPUT=$(METAL_eco1_ODB) \
		BAD_CELL_OUTPUT=$(METAL_NEG_DIR)/cells/6_final.odb BAD_CELL_NOTE=$(METAL_NEG_DIR)/cells/moved.txt) )
	if ( $(call run_openroad,flow/metal_eco_compare.tcl,$(METAL_NEG_DIR)/cells/compare.log,METAL_ECO_START=$(ECO_ODB) \
		METAL_ECO_WORK=$(METAL_NEG_DIR)/cells/metal_eco METAL_ECO_DIR=$(METAL_NEG_DIR)/cells) ); then \
		echo "metal-eco-negative: the comparison passed a moved cell"; exit 1; fi
	grep -q "^  changed $$(cut -d' ' -f1 $(METAL_NEG_DIR)/cells/moved.txt) " $(METAL_NEG_DIR)/cells/metal_eco/report.txt
	set -o pipefail; python3 flow/metal_eco_bad_def.py $(METAL_eco1_DIR)/metal_eco/held.def $(METAL_NEG_DIR)/held/bad_held.def \
		| tee $(METAL_NEG_DIR)/held/bad_def.txt
	status=0; python3 flow/metal_eco_held.py $(foreach lef,$(ASAP7_LEFS),--lef $(lef)) \
		$(METAL_eco1_DIR)/metal_eco/patched.def $(METAL_NEG_DIR)/held/bad_held.def $(METAL_NEG_DIR)/held/held.txt \
		> $(METAL_NEG_DIR)/held/held.log 2>&1 || status=$$?; \
		cat $(METAL_NEG_DIR)/held/held.log; \
		if [ $$status -ne 1 ]; then echo "metal-eco-negative: metal_eco_held.py ended with status $$status, not 1"; exit 1; fi
	grep -Eq '^differences [1-9][0-9]*$$' $(METAL_NEG_DIR)/held/held.txt
	{ echo "# The metal-only method's checks on bad copies of eco1's files (make metal-eco-negative)"; \
	  echo "# Generated by flow/metal_eco.mk from $(METAL_NEG_DIR); each case must fail for its reason."; \
	  echo ""; \
	  echo "nets: change list without $$(cat $(METAL_NEG_DIR)/nets/dropped.txt)"; \
	  grep -E "^(nets compared|  differs:|result:)" $(METAL_NEG_DIR)/nets/metal_eco/report.txt | sed 's/^/  /'; \
	  echo "cells: $$(cat $(METAL_NEG_DIR)/cells/moved.txt)"; \
	  grep -E "^(cells |  changed |result:)" $(METAL_NEG_DIR)/cells/metal_eco/report.txt | sed 's/^/  /'; \
	  echo "held: $$(sed 's/^metal_eco_bad_def: //' $(METAL_NEG_DIR)/held/bad_def.txt)"; \
	  echo "  $$(tail -1 $(METAL_NEG_DIR)/held/held.log)"; \
	  echo ""; \
	  echo "PASS: each check failed on its bad input, for the reason given"; } > $(METAL_NEG_REPORT)
	cat $(METAL_NEG_REPORT)
