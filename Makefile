# ==============================================================================
# Makefile : Build, check and sign-off targets of helvellyn_isu
# ==============================================================================

DESIGN           := helvellyn_isu

# Strands per lane: empty keeps the RTL's default, which the bench also sees
STRANDS          ?=

# Installed flow scripts and platforms
export FLOW_HOME ?= /opt/orfs/flow

# Sources, in the order that design.json gives
RTL_FILES        ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FUNC         := constraints/func.sdc
SDC_SHIFT        := constraints/shift.sdc
SIGNOFF_CONFIG   := signoff/$(DESIGN).toml

# Build folders and the files passed between the steps
BUILD            := build
SYNTH_DIR        := $(BUILD)/synth
SYNTH_NETLIST    := $(SYNTH_DIR)/$(DESIGN).v
PNR_DIR          := $(BUILD)/pnr
PLACED_DEF       := $(PNR_DIR)/7_place.def
PLACED_NETLIST   := $(PNR_DIR)/7_place.v
FINAL_DEF        := $(PNR_DIR)/final.def
FINAL_GDS        := $(PNR_DIR)/final.gds
EQUIV_DIR        := $(BUILD)/equiv

.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage depends on a stamp of its inputs that is rewritten only when their
# content changes, so that new dates alone (a checkout, a copy) redo nothing.
STAMP_DIR := $(BUILD)/stamps

define content_stamp
$(1): FORCE | $(2)
	@mkdir -p $$(dir $$@)
	@{ md5sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

.PHONY: all synth equiv equiv-synth signoff-lock signoff-early-synth signoff-early ci signoff clean

all: synth

include tools/tools.mk
-include flow/flow.mk
-include flow/views.mk
-include eco/eco.mk
-include flow/eco.mk
-include flow/hold_classes.mk
-include lp/lp.mk
-include tools/lp.mk
-include tools/sram_gate.mk

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

signoff-lock:
	signoff validate $(SIGNOFF_CONFIG)
	signoff run $(SIGNOFF_CONFIG) --only lock,design --out $(BUILD)/signoff_lock

signoff-early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff_early_synth

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff_early

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The sign-off checks of release 1.0's level and of the revision run beside
# the layout steps, which build one stage after the other in one folder: the
# revision's pins come from the late change's layout, which make builds
# first.
.PHONY: ci-base-checks ci-lp-checks ci-layout
ci:
	$(MAKE) -j3 ci-base-checks ci-lp-checks ci-layout

ci-base-checks:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci

ci-lp-checks:
	$(MAKE) lp-src
	signoff run $(LP_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_lp_ci

ci-layout:
	$(MAKE) place
	$(MAKE) signoff-early
	$(MAKE) equiv EQUIV_NETLIST=$(PLACED_NETLIST)
	$(MAKE) check-floorplan
	$(MAKE) lp-place
	$(MAKE) lp-signoff-early
	$(MAKE) lp-equiv
	$(MAKE) lp-check-floorplan

# ------------------------------------------------------------------------------
# Whole sign-off: layout to GDS, views, the sign-off command and own checks
# ------------------------------------------------------------------------------

OWN_CHECKS := check-floorplan check-density check-cells check-clocks check-scan check-scan-enable \
              check-scan-enable-timing test-scan-enable-timing scan-shift reset-x
ECO_CHECKS := test-eco-frozen check-eco-frozen eco-check-scan eco-check-scan-enable-timing eco-scan-shift

# The frozen block (base), its late change (eco) and the low-power revision
# (lp), one sign-off run after the other (two at once do not fit in 47 GB);
# the own checks run after all three, and a failed one fails the target.
# The runs take the release bars by default; SIGNOFF_RUN_FLAGS= runs the
# checks alone, and --record renews runs/signoff.csv. signoff-lp runs the
# revision alone; its frozen start is the late change's layout, which it
# builds first.
SIGNOFF_RUN_FLAGS ?= --release

.PHONY: signoff-lp
signoff: finish eco-finish eco-views eco-picture lp-finish lp-views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RUN_FLAGS) --out $(BUILD)/signoff
	signoff run $(SIGNOFF_CONFIG) -D variant=eco $(SIGNOFF_RUN_FLAGS) --out $(BUILD)/signoff_eco
	signoff run $(LP_CONFIG) $(SIGNOFF_RUN_FLAGS) --out $(BUILD)/signoff_lp
	$(MAKE) -k $(OWN_CHECKS) $(ECO_CHECKS) $(LP_CHECKS)

signoff-lp: eco-finish lp-finish lp-views
	signoff run $(LP_CONFIG) $(SIGNOFF_RUN_FLAGS) --out $(BUILD)/signoff_lp
	$(MAKE) -k $(LP_CHECKS)

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(BUILD)/signoff_*
