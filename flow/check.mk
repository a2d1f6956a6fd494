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
