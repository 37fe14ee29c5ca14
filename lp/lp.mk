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
# Synthesis, with the script and settings of release 1.0
# ------------------------------------------------------------------------------

LP_SYNTH_DIR     := $(LP_DIR)/synth
LP_SYNTH_NETLIST := $(LP_SYNTH_DIR)/$(DESIGN).v
LP_SYNTH_THREADS := 4

$(eval $(call content_stamp,$(LP_STAMPS)/synth.md5,$(LP_SRC_DONE) $(SDC_FUNC) $(SYNTH_SCRIPT),strands $(STRANDS)))

$(LP_SYNTH_NETLIST): $(LP_STAMPS)/synth.md5
	rm -rf $(LP_SYNTH_DIR)
	mkdir -p $(LP_SYNTH_DIR)
	timeout 3600 gatesyn --run-record $(LP_SYNTH_DIR)/run.json $(SYNTH_SCRIPT) \
	  $(LP_SYNTH_DIR) $(or $(STRANDS),rtl) $(LP_SYNTH_THREADS) $(SLVT_LIMIT_PCT) $(LP_RTL_FILES) 2> $(LP_SYNTH_DIR)/synth.log
	grep -E 'FLOW-040|FLOW-04[12]' $(LP_SYNTH_DIR)/synth.log || true
	cat $(LP_SYNTH_DIR)/summary.txt

lp-synth: $(LP_SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Layout: release 1.0's stages where they serve, the revision's own where
# they differ (lp/flow)
# ------------------------------------------------------------------------------

LP_PNR_DIR       := $(BUILD)/lp_pnr
LP_PNR_ENV       := PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(PNR_SDC)
LP_COMMON        := $(PNR_COMMON) lp/flow/settings.tcl

# Stage: name, input, script, extra scripts
define lp_stage
$$(eval $$(call content_stamp,$(LP_PNR_DIR)/$(1).md5,$(2) $(3) $(4) $(LP_COMMON) $(PNR_SDC)))

$(LP_PNR_DIR)/$(1).odb: $(LP_PNR_DIR)/$(1).md5
	@mkdir -p $(LP_PNR_DIR)
	$(LP_PNR_ENV) STAGE_INPUT=$(2) STAGE_OUTPUT=$(LP_PNR_DIR)/$(1) \
	  $$(PNR) $(3) > $(LP_PNR_DIR)/$(1).log 2>&1 \
	  || { tail -30 $(LP_PNR_DIR)/$(1).log; exit 1; }
endef

$(eval $(call lp_stage,1_floorplan,$(LP_SYNTH_NETLIST),flow/floorplan.tcl,flow/macros.tcl flow/pins.tcl))
$(eval $(call lp_stage,2_power_grid,$(LP_PNR_DIR)/1_floorplan.odb,flow/power_grid.tcl))
$(eval $(call lp_stage,3_taps,$(LP_PNR_DIR)/2_power_grid.odb,flow/taps.tcl))
$(eval $(call lp_stage,4_scan_swap,$(LP_PNR_DIR)/3_taps.odb,flow/scan_swap.tcl))
$(eval $(call lp_stage,5_global_place,$(LP_PNR_DIR)/4_scan_swap.odb,flow/global_place.tcl))
$(eval $(call lp_stage,6_scan_stitch,$(LP_PNR_DIR)/5_global_place.odb,flow/scan_stitch.tcl,flow/scan_enable.tcl))
$(eval $(call lp_stage,7_place,$(LP_PNR_DIR)/6_scan_stitch.odb,flow/place.tcl))
$(eval $(call lp_stage,8_cts,$(LP_PNR_DIR)/7_place.odb,lp/flow/cts.tcl,lp/flow/sram_clock_gates.tcl lp/flow/scan_restitch.tcl flow/scan_enable.tcl))
$(eval $(call lp_stage,9_cts_repair,$(LP_PNR_DIR)/8_cts.odb,flow/cts_repair.tcl))
$(eval $(call lp_stage,10_global_route,$(LP_PNR_DIR)/9_cts_repair.odb,flow/global_route.tcl))
$(eval $(call lp_stage,11_detailed_route,$(LP_PNR_DIR)/10_global_route.odb,flow/detailed_route.tcl))
$(eval $(call lp_stage,12_fill,$(LP_PNR_DIR)/11_detailed_route.odb,flow/finish.tcl))

.PHONY: lp-floorplan lp-place lp-cts lp-global-route lp-route lp-finish lp-views
lp-floorplan:    $(LP_PNR_DIR)/3_taps.odb
lp-place:        $(LP_PNR_DIR)/7_place.odb
lp-cts:          $(LP_PNR_DIR)/9_cts_repair.odb
lp-global-route: $(LP_PNR_DIR)/10_global_route.odb
lp-route:        $(LP_PNR_DIR)/11_detailed_route.odb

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
