# ============================================================================
# check.mk : placed design held to the floorplan and scan plan
# ============================================================================
# Included by the top Makefile after flow/flow.mk, whose PLACE_ODB and
# PLACE_DIR it uses. The check runs every time it is asked for.

.PHONY: check-floorplan

check-floorplan: $(PLACE_ODB)
	mkdir -p $(PLACE_DIR)/report
	set -o pipefail; INPUT=$(PLACE_ODB) openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | \
	tee $(PLACE_DIR)/report/check_floorplan.txt

# ----------------------------------------------------------------------------
# The project's own measures on the final database
# ----------------------------------------------------------------------------

# What the sign-off command does not measure, on the database that it signs
# off: utilization, SLVT share, the floorplan and scan checks, the memory
# clock branch and memory input hold (from the stage reports), the scan
# flush on the final netlist and the four-state reset simulation. Each
# step fails the target on its own.
CHECKS_ODB    ?= $(ECO_ODB)
CHECKS_REPORT ?= $(ECO_REPORT)
CHECKS_DIR    ?= $(dir $(CHECKS_ODB))report/checks
CHECKS_REVISION ?= base

.PHONY: project-checks

project-checks: $(CHECKS_REPORT) $(PLACE_ODB) scripts/check_memory_clock.py
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; export INPUT=$(CHECKS_ODB); \
	openroad -exit -no_init scripts/utilization.tcl 2>&1 | tee $(CHECKS_DIR)/utilization.txt && \
	openroad -exit -no_init scripts/slvt_share.tcl  2>&1 | tee $(CHECKS_DIR)/slvt_share.txt && \
	openroad -exit -no_init scripts/cell_count.tcl  2>&1 | tee $(CHECKS_DIR)/cell_count.txt && \
	CHECK_REVISION=$(CHECKS_REVISION) openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS_DIR)/check_floorplan.txt
	set -o pipefail; $(PYTHON) scripts/check_memory_clock.py \
	    $(dir $(CHECKS_ODB))report/6_final_memory_offsets.txt \
	    $(dir $(CHECKS_ODB))report/6_final_memory_hold.txt 2>&1 | tee $(CHECKS_DIR)/memory_clock.txt
	cp $(dir $(CHECKS_ODB))report/6_final_clock_report.txt $(CHECKS_DIR)/clock_report.txt
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(dir $(CHECKS_ODB))6_final.v SCAN_DIR=$(CHECKS_DIR)/scantest
	$(MAKE) --no-print-directory xprop XPROP_DIR=$(CHECKS_DIR)/xprop

# ----------------------------------------------------------------------------
# Residual pin trial: revision B's residual pins on the base at global route
# ----------------------------------------------------------------------------

# The base after the clock tree, routed globally once with its own pins and
# once with the residual bus at its revision B place, nothing else changed;
# each session writes the worst slack of every port group at both corners.
TRIAL_DIR := $(FLOW_BUILD)/trial

.PHONY: resid-trial

resid-trial: FLOW_THREADS := 4
resid-trial: $(CTS_ODB)
	$(call run_openroad,flow/resid_trial.tcl,$(TRIAL_DIR)/base/trial.log,TRIAL_MOVE=0 TRIAL_DIR=$(TRIAL_DIR)/base)
	$(call run_openroad,flow/resid_trial.tcl,$(TRIAL_DIR)/moved/trial.log,TRIAL_MOVE=1 TRIAL_DIR=$(TRIAL_DIR)/moved)
