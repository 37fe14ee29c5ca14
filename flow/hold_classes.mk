# ============================================================================
# hold_classes.mk : Hold cells of a layout counted by class
# ============================================================================

# Hold cells of HOLD_DB by the class of path they delay, with the clock skew
# and common clock path of each class at the fast corner; HOLD_SPEF names
# parasitics to read instead of the placement estimate. The layout is no
# prerequisite, so that the count never rebuilds a layout; the script fails
# on a missing input.

HOLD_DB   ?= build/pnr/final.odb
HOLD_DIR  ?= build/hold_classes
HOLD_SPEF ?=

.PHONY: hold-classes
hold-classes:
	@test -n "$(PNR)" || { echo "PNR is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(HOLD_DIR)
	$(PNR_ENV) STAGE_INPUT=$(HOLD_DB) SPEF_FILE=$(HOLD_SPEF) REPORT_DIR=$(HOLD_DIR) \
	  $(PNR) scripts/count_hold_cells.tcl > $(HOLD_DIR)/hold_classes.log 2>&1 \
	  || { tail -20 $(HOLD_DIR)/hold_classes.log; exit 1; }
	@grep '^INFO' $(HOLD_DIR)/hold_classes.log
