# ============================================================================
# handoff.mk : hand-off views and report excerpts of each revision
# ============================================================================
# Included by the top Makefile after flow/backend.mk and flow/revb.mk,
# whose final databases it reads. Each view is written by one OpenROAD
# session of flow/handoff.tcl and checked at once by
# scripts/handoff_views.py against the database's ports and nets; a view
# that fails its check is deleted, so that the next make writes it again.
# At most two sessions should run at a time (make -j2).

VIEWS_DIR         := $(FLOW_BUILD)/views
HANDOFF_CORNERS   := SS TT FF
HANDOFF_MODES     := func shift
HANDOFF_CHECK     := python3 scripts/handoff_views.py
HANDOFF_TCL       := flow/handoff.tcl $(FLOW_COMMON) flow/backend.tcl scripts/handoff_views.py
HANDOFF_SDC       := constraints/common.sdc /opt/signoff/sdc.tcl

# Final database of each revision (its netlist and GDS lie beside it), the
# suffix of its constraint files, and the port budgets that its constraints
# carry
HANDOFF_REVISIONS      := base revb
HANDOFF_ODB_base       := $(ECO_ODB)
HANDOFF_ODB_revb       := $(REVB_ODB)
HANDOFF_SDC_base       :=
HANDOFF_SDC_revb       := _revb
HANDOFF_BUDGET_base      := base
HANDOFF_BUDGET_revb      := revb

# Sign-off output folder of each, read by make excerpts
EXCERPT_SIGNOFF_base      ?= build/signoff/luma_mc
EXCERPT_SIGNOFF_revb      ?= build/signoff/luma_mc-revb
EXCERPT_DIR               := runs/excerpts

.PHONY: views handoff excerpts

# The hand-off: the views of both revisions, the
# touched-instance list and the clock tree comparison of revision B
# (flow/revb.mk)
views: $(foreach revision,$(HANDOFF_REVISIONS),views_$(revision))
handoff: views $(REVB_REPORT)
excerpts: $(foreach revision,$(HANDOFF_REVISIONS),excerpts_$(revision))

# One session of flow/handoff.tcl: log, environment settings, files to delete
# when it fails
define handoff_session
	rm -f $(3)
	( $(call run_openroad,flow/handoff.tcl,$(1),$(2)) ) || { rm -f $(3); exit 1; }
endef

# A check of scripts/handoff_views.py, its output kept in a file; the view
# is deleted when it fails
define handoff_check
	set -o pipefail; $(HANDOFF_CHECK) $(1) | tee $(2) || { rm -f $(3); exit 1; }
endef

# ----------------------------------------------------------------------------
# Views of one revision
# ----------------------------------------------------------------------------

# $(call handoff_rules,revision)
define handoff_rules
$(1)_views    := $(VIEWS_DIR)/$(1)
$(1)_checks   := $(VIEWS_DIR)/$(1)/check
$(1)_logs     := $(VIEWS_DIR)/$(1)/log
$(1)_odb      := $(HANDOFF_ODB_$(1))
$(1)_source   := $(dir $(HANDOFF_ODB_$(1)))
$(1)_session  := HANDOFF_ODB=$(HANDOFF_ODB_$(1)) HANDOFF_CHECK_DIR=$(VIEWS_DIR)/$(1)/check
$(1)_spefs    := $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_DIR)/$(1)/luma_mc_$(corner).spef)
$(1)_libs     := $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_DIR)/$(1)/luma_mc_$(corner).lib)
$(1)_sdcs     := $(foreach mode,$(HANDOFF_MODES),$(VIEWS_DIR)/$(1)/luma_mc_$(mode).sdc)
$(1)_files    := $(VIEWS_DIR)/$(1)/luma_mc.gds $(VIEWS_DIR)/$(1)/luma_mc.v $(VIEWS_DIR)/$(1)/luma_mc.lef \
                 $$($(1)_spefs) $$($(1)_libs) $$($(1)_sdcs)

$(1)_copy_stamp    := $(call content_stamp,handoff_copy_$(1),scripts/handoff_views.py,$(FLOW_HOME))
$(1)_lef_stamp     := $(call content_stamp,handoff_lef_$(1),$(HANDOFF_TCL),$(FLOW_HOME))
$(1)_spef_stamp    := $(call content_stamp,handoff_spef_$(1),$(HANDOFF_TCL),$(FLOW_HOME))
$(1)_liberty_stamp := $(call content_stamp,handoff_liberty_$(1),$(HANDOFF_TCL) constraints/func$(HANDOFF_SDC_$(1)).sdc $(HANDOFF_SDC),$(FLOW_HOME))
$(1)_sdc_stamp     := $(call content_stamp,handoff_sdc_$(1),$(HANDOFF_TCL) $(foreach mode,$(HANDOFF_MODES),constraints/$(mode)$(HANDOFF_SDC_$(1)).sdc) $(HANDOFF_SDC),$(FLOW_HOME) $(FLOW_DONT_USE))

.PHONY: views_$(1) excerpts_$(1)

views_$(1): $$($(1)_files) $$($(1)_checks)/corners.txt
	@echo "views of revision $(1) in $$($(1)_views):"; ls -l $$($(1)_files)

$$($(1)_files) $$($(1)_checks)/ports.txt $$($(1)_checks)/routed_nets.txt: private FLOW_THREADS := 4

$$($(1)_source)6_final.v: $$($(1)_odb)

# LEF abstract and the database's port shapes, which the other checks read
$$($(1)_views)/luma_mc.lef $$($(1)_checks)/ports.txt &: $$($(1)_odb) $$($(1)_lef_stamp)
	$$(call handoff_session,$$($(1)_logs)/lef.log,HANDOFF_VIEW=lef HANDOFF_OUTPUT=$$($(1)_views)/luma_mc.lef $$($(1)_session),$$($(1)_views)/luma_mc.lef)
	$$(call handoff_check,lef $$($(1)_views)/luma_mc.lef $$($(1)_checks)/ports.txt,$$($(1)_checks)/lef.txt,$$($(1)_views)/luma_mc.lef)

# GDS and netlist: copies of the stage's own
$$($(1)_views)/luma_mc.gds: $$($(1)_source)6_final.gds $$($(1)_checks)/ports.txt $$($(1)_copy_stamp)
	cp $$< $$@ || { rm -f $$@; exit 1; }
	$$(call handoff_check,gds $$@ $$< $$($(1)_checks)/ports.txt,$$($(1)_checks)/gds.txt,$$@)

$$($(1)_views)/luma_mc.v: $$($(1)_source)6_final.v $$($(1)_checks)/ports.txt $$($(1)_copy_stamp)
	cp $$< $$@ || { rm -f $$@; exit 1; }
	$$(call handoff_check,netlist $$@ $$< $$($(1)_checks)/ports.txt,$$($(1)_checks)/netlist.txt,$$@)

# Parasitics: one extraction, a file for each corner
$$($(1)_spefs) $$($(1)_checks)/routed_nets.txt &: $$($(1)_odb) $$($(1)_spef_stamp)
	$$(call handoff_session,$$($(1)_logs)/spef.log,HANDOFF_VIEW=spef HANDOFF_OUTPUT=$$($(1)_views)/luma_mc_SS.spef $$($(1)_session),$$($(1)_spefs))
	set -o pipefail; for corner in $(HANDOFF_CORNERS); do \
		$(HANDOFF_CHECK) spef $$($(1)_views)/luma_mc_$$$$corner.spef $$$$corner $$($(1)_checks)/routed_nets.txt \
			| tee $$($(1)_checks)/spef_$$$$corner.txt || { rm -f $$($(1)_spefs); exit 1; }; \
	done

# Liberty model of one corner, in a session of its own
$$($(1)_libs): $$($(1)_views)/luma_mc_%.lib: $$($(1)_views)/luma_mc_%.spef $$($(1)_odb) $$($(1)_checks)/ports.txt $$($(1)_liberty_stamp)
	$$(call handoff_session,$$($(1)_logs)/liberty_$$*.log,HANDOFF_VIEW=liberty HANDOFF_OUTPUT=$$@ HANDOFF_CORNER=$$* HANDOFF_SPEF=$$< HANDOFF_CONSTRAINTS=func$(HANDOFF_SDC_$(1)) $$($(1)_session),$$@)
	$(HANDOFF_CHECK) supply-pins $$@ || { rm -f $$@; exit 1; }
	$$(call handoff_check,liberty $$@ $$* $$($(1)_checks)/ports.txt $$($(1)_checks)/luma_mc_$$*_constraints.sdc,$$($(1)_checks)/liberty_$$*.txt,$$@)

# Clock-to-output and clock tree arcs: FF below TT below SS
$$($(1)_checks)/corners.txt: $$($(1)_libs)
	$$(call handoff_check,corners $$($(1)_libs),$$@,$$@)

# Constraints of one mode, read after the tree
$$($(1)_sdcs): $$($(1)_views)/luma_mc_%.sdc: $$($(1)_views)/luma_mc_SS.spef $$($(1)_odb) $$($(1)_checks)/ports.txt $$($(1)_sdc_stamp)
	$$(call handoff_session,$$($(1)_logs)/sdc_$$*.log,HANDOFF_VIEW=sdc HANDOFF_OUTPUT=$$@ HANDOFF_SPEF=$$< HANDOFF_CONSTRAINTS=$$*$(HANDOFF_SDC_$(1)) $$($(1)_session),$$@)
	$$(call handoff_check,sdc $$@ $$* $(HANDOFF_BUDGET_$(1)) $$($(1)_checks)/ports.txt,$$($(1)_checks)/sdc_$$*.txt,$$@)

# Committed excerpts of the revision's sign-off reports, and the static IR
# drop map of each supply from its voltage table (0.7 V)
excerpts_$(1):
	python3 scripts/report_excerpts.py $(EXCERPT_SIGNOFF_$(1)) $(EXCERPT_DIR)/$(1)
	set -o pipefail; python3 scripts/ir_map.py $(EXCERPT_SIGNOFF_$(1))/ir/VDD.voltage.csv 0.7 \
		$(EXCERPT_DIR)/$(1)/ir_map_vdd.png | tee $(EXCERPT_DIR)/$(1)/ir_map_vdd.txt
	set -o pipefail; python3 scripts/ir_map.py $(EXCERPT_SIGNOFF_$(1))/ir/VSS.voltage.csv 0.7 \
		$(EXCERPT_DIR)/$(1)/ir_map_vss.png --ground | tee $(EXCERPT_DIR)/$(1)/ir_map_vss.txt
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_rules,$(revision))))

# One line from each view's check, for every revision and ECO variant, with
# the database each was written from: runs/excerpts/views.txt
VIEWS_SUMMARY := $(EXCERPT_DIR)/views.txt
VIEW_CHECKS   := lef gds netlist spef_SS spef_TT spef_FF liberty_SS liberty_TT liberty_FF corners sdc_func sdc_shift

.PHONY: views-summary
views-summary: views
	set -e; { \
	echo "# The hand-off views' checks (scripts/handoff_views.py), the last line of each;"; \
	echo "# written by make views-summary (flow/handoff.mk) from $(VIEWS_DIR)/*/check"; \
	$(foreach revision,$(HANDOFF_REVISIONS), \
	echo ""; \
	echo "$(revision): $(HANDOFF_ODB_$(revision)) (sha256 $$(sha256sum $(HANDOFF_ODB_$(revision)) | cut -c1-12))"; \
	$(foreach check,$(VIEW_CHECKS), \
	test -s $(VIEWS_DIR)/$(revision)/check/$(check).txt; \
	echo "  $$(tail -1 $(VIEWS_DIR)/$(revision)/check/$(check).txt)";)) \
	} > $(VIEWS_SUMMARY)
	cat $(VIEWS_SUMMARY)
