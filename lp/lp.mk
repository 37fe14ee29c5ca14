# ==============================================================================
# lp.mk : Sources, synthesis and layout of helvellyn_isu_lp
# ==============================================================================

# Included from the Makefile after eco/eco.mk. The revision is the late
# change's RTL with its own patch, applied to a copy; its bench is the late
# change's, unchanged. Its layout is a new place and route in build/lp_pnr,
# with release 1.0's outline, pins and macro places.

LP_DIR           := $(BUILD)/lp
LP_SRC           := $(LP_DIR)/src
LP_STAMPS        := $(LP_DIR)/stamps
LP_PATCHES       := eco/rtl.patch eco/tb.patch lp/rtl.patch
LP_SRC_DONE      := $(LP_SRC)/copied.md5
LP_CONFIG        := signoff/helvellyn_isu_lp.toml

# Sources of the revision, in the order that lp/design.json gives
LP_RTL_FILES     := $(shell python3 -c "import json; print(' '.join(json.load(open('lp/design.json'))['files']))")

.PHONY: lp-src lp-synth

# ------------------------------------------------------------------------------
# Patched copy: rtl/ and tb/, the late change's patches and new files, then
# the revision's patch
# ------------------------------------------------------------------------------

$(eval $(call content_stamp,$(LP_STAMPS)/src.md5,$(ECO_FROZEN_FILES) $(LP_PATCHES) $(ECO_NEW_RTL),lp sources))

$(LP_SRC_DONE): $(LP_STAMPS)/src.md5
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r rtl tb $(LP_SRC)/
	for patch in eco/rtl.patch eco/tb.patch; do \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(LP_SRC) < $$patch || exit 1; \
	done
	cp $(ECO_NEW_RTL) $(LP_SRC)/rtl/
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(LP_SRC) < lp/rtl.patch
	cp $< $@

lp-src: $(LP_SRC_DONE)

# ------------------------------------------------------------------------------
# Synthesis, with the script and settings of release 1.0 (its command in
# tools/lp.mk)
# ------------------------------------------------------------------------------

LP_SYNTH_DIR     := $(LP_DIR)/synth
LP_SYNTH_NETLIST := $(LP_SYNTH_DIR)/$(DESIGN).v
LP_SYNTH_THREADS := 4

$(eval $(call content_stamp,$(LP_STAMPS)/synth.md5,$(LP_SRC_DONE) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/lp.mk,strands $(STRANDS)))

lp-synth: $(LP_SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Layout: release 1.0's stages where they serve, the revision's own where
# they differ (lp/flow)
# ------------------------------------------------------------------------------

LP_PNR_DIR       ?= $(BUILD)/lp_pnr
LP_FROZEN_DEF    := $(ECO_PNR_DIR)/final.def
LP_PNR_ENV       := PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(PNR_SDC) FROZEN_DEF=$(LP_FROZEN_DEF)

# The pins come from the late change's routed layout, built first
ifneq ($(PNR_DIR),$(ECO_PNR_DIR))
$(LP_FROZEN_DEF): $(ECO_PLACED_DB) $(ECO_NETLIST)
	$(MAKE) eco-finish
endif
LP_COMMON        := $(PNR_COMMON) lp/flow/settings.tcl tools/pnr_options.tcl

# Stage: name, input, script, extra scripts. The stages are left out of the
# make that finishes the layout with release 1.0's stages (PNR_DIR set to
# the revision's folder), whose rules name the same files.
ifneq ($(PNR_DIR),$(LP_PNR_DIR))

define lp_stage
$$(eval $$(call content_stamp,$(LP_PNR_DIR)/$(1).md5,$(2) $(3) $(4) $(LP_COMMON) $(PNR_SDC)))

$(LP_PNR_DIR)/$(1).odb: $(LP_PNR_DIR)/$(1).md5
	@mkdir -p $(LP_PNR_DIR)
	$(LP_PNR_ENV) STAGE_INPUT=$(2) STAGE_OUTPUT=$(LP_PNR_DIR)/$(1) \
	  $$(PNR) $(3) > $(LP_PNR_DIR)/$(1).log 2>&1 \
	  || { tail -30 $(LP_PNR_DIR)/$(1).log; exit 1; }
endef

$(eval $(call lp_stage,1_floorplan,$(LP_SYNTH_NETLIST),flow/floorplan.tcl,flow/macros.tcl flow/pins.tcl))
$(eval $(call lp_stage,1_pins,$(LP_PNR_DIR)/1_floorplan.odb,lp/flow/pins_frozen.tcl,$(LP_FROZEN_DEF)))
$(eval $(call lp_stage,2_power_grid,$(LP_PNR_DIR)/1_pins.odb,flow/power_grid.tcl))
$(eval $(call lp_stage,3_taps,$(LP_PNR_DIR)/2_power_grid.odb,flow/taps.tcl))
$(eval $(call lp_stage,4_scan_swap,$(LP_PNR_DIR)/3_taps.odb,flow/scan_swap.tcl))
$(eval $(call lp_stage,5_global_place,$(LP_PNR_DIR)/4_scan_swap.odb,lp/flow/global_place.tcl))
$(eval $(call lp_stage,6_scan_stitch,$(LP_PNR_DIR)/5_global_place.odb,flow/scan_stitch.tcl,flow/scan_enable.tcl))
$(eval $(call lp_stage,7_place,$(LP_PNR_DIR)/6_scan_stitch.odb,flow/place.tcl))
$(eval $(call lp_stage,8_cts,$(LP_PNR_DIR)/7_place.odb,lp/flow/cts.tcl,lp/flow/sram_clock_gates.tcl lp/flow/scan_restitch.tcl flow/scan_enable.tcl))
$(eval $(call lp_stage,9_cts_repair,$(LP_PNR_DIR)/8_cts.odb,lp/flow/cts_repair.tcl))
$(eval $(call lp_stage,10_global_route,$(LP_PNR_DIR)/9_cts_repair.odb,lp/flow/global_route.tcl))
$(eval $(call lp_stage,11_detailed_route,$(LP_PNR_DIR)/10_global_route.odb,lp/flow/detailed_route.tcl))
$(eval $(call lp_stage,12_fill,$(LP_PNR_DIR)/11_detailed_route.odb,flow/finish.tcl))

.PHONY: lp-floorplan lp-place lp-cts lp-global-route lp-route lp-finish lp-views
lp-floorplan:    $(LP_PNR_DIR)/3_taps.odb
lp-place:        $(LP_PNR_DIR)/7_place.odb
lp-cts:          $(LP_PNR_DIR)/9_cts_repair.odb
lp-global-route: $(LP_PNR_DIR)/10_global_route.odb
lp-route:        $(LP_PNR_DIR)/11_detailed_route.odb

endif

# Limit repair, final database, GDS and pictures by release 1.0's stages;
# no stage of that make builds 12_fill.odb, so nothing of the revision's
# layout is redone by release 1.0's scripts
lp-finish: $(LP_PNR_DIR)/12_fill.odb
	$(MAKE) PNR_DIR=$(LP_PNR_DIR) ECO_REPAIR_INPUT=$(LP_PNR_DIR)/12_fill.odb finish

# Hand-off views, in a folder of their own
LP_VIEW_DIR      := $(BUILD)/lp_views

lp-views: lp-finish
	$(MAKE) PNR_DIR=$(LP_PNR_DIR) ECO_REPAIR_INPUT=$(LP_PNR_DIR)/12_fill.odb VIEW_DIR=$(LP_VIEW_DIR) \
	  VIEW_INPUT=$(LP_PNR_DIR)/final.odb views

# ------------------------------------------------------------------------------
# SRAM clock gates: each pin on its own gate, on the tree and on the final
# layout; the check is seen to fail on the revision's placed database after
# release 1.0's tree script, which hangs both pins on one buffer pair
# ------------------------------------------------------------------------------

LP_CHECK_DIR     := $(BUILD)/lp_check

.PHONY: lp-check-sram-gates test-sram-gate-check
lp-check-sram-gates: $(LP_PNR_DIR)/9_cts_repair.odb
	@mkdir -p $(LP_CHECK_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=$(LP_PNR_DIR)/final.odb \
	  $(PNR) lp/flow/check_sram_clock_gates.tcl > $(LP_CHECK_DIR)/sram_gates.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|SRAM clock gates|Error' $(LP_CHECK_DIR)/sram_gates.log | tail -3; exit $$status

test-sram-gate-check: $(LP_PNR_DIR)/7_place.odb
	@mkdir -p $(LP_CHECK_DIR)
	$(LP_PNR_ENV) STAGE_INPUT=$(LP_PNR_DIR)/7_place.odb STAGE_OUTPUT=$(LP_CHECK_DIR)/joined_cts \
	  $(PNR) flow/cts.tcl > $(LP_CHECK_DIR)/joined_cts.log 2>&1 || { tail -20 $(LP_CHECK_DIR)/joined_cts.log; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=$(LP_CHECK_DIR)/joined_cts.odb \
	  $(PNR) lp/flow/check_sram_clock_gates.tcl > $(LP_CHECK_DIR)/joined_check.log 2>&1; \
	  status=$$?; grep -E '^FAIL' $(LP_CHECK_DIR)/joined_check.log | head -4; \
	  if [ $$status -eq 0 ]; then echo "FAIL the check passed a layout with both SRAM pins on one buffer pair"; exit 1; fi; \
	  echo "PASS the check fails on a layout with both SRAM pins on one buffer pair"

# ------------------------------------------------------------------------------
# Own checks of the revision: floorplan, region density, cells, clocks, scan
# chains, scan-enable tree and its shift-mode timing, scan shift and the
# four-state reset check
# ------------------------------------------------------------------------------

LP_CHECKS := lp-check-floorplan lp-check-density lp-check-cells lp-check-clocks lp-check-scan \
             lp-check-scan-enable lp-check-scan-enable-timing lp-check-sram-gates lp-scan-shift lp-reset-x \
             test-sram-gate-check lp-sram-gate-test test-sram-gate-bench lp-check-views test-compare-views

.PHONY: $(LP_CHECKS) lp-checks
lp-check-floorplan: $(LP_PNR_DIR)/3_taps.odb $(LP_PNR_DIR)/7_place.odb
	$(CHECK_FLOORPLAN_ENV) CHECK_STAGE=floorplan CHECK_DEF=$(LP_PNR_DIR)/3_taps.def OUTLINE_KEPT="release 1.0" \
	  $(PNR) scripts/check_floorplan.tcl > $(LP_PNR_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO) |check:' $(LP_PNR_DIR)/check_floorplan.log; exit $$status
	$(CHECK_FLOORPLAN_ENV) CHECK_STAGE=placed CHECK_DEF=$(LP_PNR_DIR)/7_place.def \
	  $(PNR) scripts/check_floorplan.tcl > $(LP_PNR_DIR)/check_placed.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO) |check:' $(LP_PNR_DIR)/check_placed.log; exit $$status

lp-check-density: $(LP_PNR_DIR)/7_place.odb
	$(CHECK_FLOORPLAN_ENV) CHECK_STAGE=density CHECK_DEF=$(LP_PNR_DIR)/7_place.def \
	  $(PNR) scripts/check_floorplan.tcl > $(LP_PNR_DIR)/check_density.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO) |check:' $(LP_PNR_DIR)/check_density.log; exit $$status

lp-check-cells: $(LP_PNR_DIR)/final.odb
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(LP_PNR_DIR)/final.def \
	  $(PNR) scripts/check_cells.tcl > $(LP_PNR_DIR)/check_cells.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) |check:' $(LP_PNR_DIR)/check_cells.log; exit $$status

lp-check-clocks: $(LP_PNR_DIR)/9_cts_repair.odb $(LP_PNR_DIR)/final.odb
	$(CHECK_CLOCKS_ENV) STAGE_INPUT=$(LP_PNR_DIR)/9_cts_repair.odb $(PNR) scripts/check_clocks.tcl \
	  > $(LP_PNR_DIR)/check_clocks_cts.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO) |check:' $(LP_PNR_DIR)/check_clocks_cts.log; exit $$status
	$(CHECK_CLOCKS_ENV) STAGE_INPUT=$(LP_PNR_DIR)/final.odb $(PNR) scripts/check_clocks.tcl \
	  > $(LP_PNR_DIR)/check_clocks_final.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO) |check:' $(LP_PNR_DIR)/check_clocks_final.log; exit $$status

lp-check-scan: $(LP_PNR_DIR)/final.odb $(LP_PNR_DIR)/8_cts.odb
	CHECK_DB=$(LP_PNR_DIR)/final.odb CHAIN_LIST=$(LP_PNR_DIR)/8_cts.chains \
	  $(PNR) scripts/check_scan_chains.tcl > $(LP_PNR_DIR)/check_scan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO) |check:' $(LP_PNR_DIR)/check_scan.log; exit $$status

lp-check-scan-enable: $(LP_PNR_DIR)/final.odb
	$(SCAN_ENABLE_ENV) STAGE_INPUT=$(LP_PNR_DIR)/final.odb $(PNR) scripts/report_scan_enable.tcl \
	  > $(LP_PNR_DIR)/check_scan_enable.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO) |check:' $(LP_PNR_DIR)/check_scan_enable.log; exit $$status

lp-check-scan-enable-timing: $(LP_PNR_DIR)/final.odb
	$(SCAN_ENABLE_TIMING_ENV) SDC_FILE=$(SDC_SHIFT) STAGE_INPUT=$(LP_PNR_DIR)/final.odb \
	  $(PNR) scripts/report_scan_enable_timing.tcl > $(LP_PNR_DIR)/check_scan_enable_timing.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO) |check:' $(LP_PNR_DIR)/check_scan_enable_timing.log; exit $$status

lp-scan-shift: $(LP_PNR_DIR)/final.odb $(LP_PNR_DIR)/8_cts.odb
	$(MAKE) scan-shift SCAN_NETLIST=$(LP_PNR_DIR)/final.v SCAN_CHAINS=$(LP_PNR_DIR)/8_cts.chains \
	  SCAN_DIR=$(LP_PNR_DIR)/scan_shift

LP_RESET_X_DIR   := $(BUILD)/lp_reset_x

# lp-reset-x and the gated wrapper's bench are simulations, in tools/

lp-checks:
	$(MAKE) -k $(LP_CHECKS)

# ------------------------------------------------------------------------------
# Early sign-off on the placed design, and equivalence of its netlist with
# the revision's RTL
# ------------------------------------------------------------------------------

LP_PLACED_NETLIST := $(LP_PNR_DIR)/7_place.v

$(LP_PLACED_NETLIST): $(LP_PNR_DIR)/7_place.odb tools/write_netlist.tcl
	NETLIST_DB=$< NETLIST_FILE=$@ $(PNR) tools/write_netlist.tcl > $(LP_PNR_DIR)/7_place.netlist.log 2>&1 \
	  || { tail -20 $(LP_PNR_DIR)/7_place.netlist.log; exit 1; }

.PHONY: lp-signoff-early lp-equiv
lp-signoff-early: $(LP_PNR_DIR)/7_place.odb
	signoff run $(LP_CONFIG) --early $(LP_PNR_DIR)/7_place.def --out $(BUILD)/signoff_lp_early

lp-equiv: $(LP_PLACED_NETLIST) $(LP_SYNTH_NETLIST)
	$(MAKE) equiv EQUIV_RTL="$(LP_RTL_FILES)" EQUIV_HINTS=$(LP_SYNTH_DIR)/hints EQUIV_DIR=$(BUILD)/lp_equiv \
	  EQUIV_NETLIST=$(LP_PLACED_NETLIST)

# ------------------------------------------------------------------------------
# The revision's abstract and pin order against release 1.0's: same size,
# pins and pin order; seen to fail on a copy with one pin on another layer
# and on one with two lines of the pin order swapped
# ------------------------------------------------------------------------------

.PHONY: lp-check-views test-compare-views
lp-check-views: lp-views
	python3 scripts/compare_views.py views/helvellyn_isu.lef views/helvellyn_isu.pins \
	  $(LP_VIEW_DIR)/helvellyn_isu.lef $(LP_VIEW_DIR)/helvellyn_isu.pins

test-compare-views:
	@mkdir -p $(LP_CHECK_DIR)
	sed '/^  PIN disp_uop\[5\]$$/,/^  END disp_uop\[5\]$$/s/LAYER M5 ;/LAYER M3 ;/' \
	  views/lp/helvellyn_isu.lef > $(LP_CHECK_DIR)/pin_layer.lef
	! cmp -s views/lp/helvellyn_isu.lef $(LP_CHECK_DIR)/pin_layer.lef
	! python3 scripts/compare_views.py views/helvellyn_isu.lef views/helvellyn_isu.pins \
	  $(LP_CHECK_DIR)/pin_layer.lef views/lp/helvellyn_isu.pins
	sed '2{h;d};3{G}' views/lp/helvellyn_isu.pins > $(LP_CHECK_DIR)/order_swapped.pins
	! python3 scripts/compare_views.py views/helvellyn_isu.lef views/helvellyn_isu.pins \
	  views/lp/helvellyn_isu.lef $(LP_CHECK_DIR)/order_swapped.pins
