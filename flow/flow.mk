# ============================================================================
# flow.mk : Layout stages of helvellyn_isu, from netlist to placement
# ============================================================================

PNR_DIR      ?= build/pnr
PNR_NETLIST  ?= build/synth/helvellyn_isu.v
PNR_SDC      ?= constraints/func.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad

PNR_COMMON   := flow/settings.tcl flow/setup.tcl
PNR_ENV      := PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(PNR_SDC)

# Stage: name, input, script, extra scripts
define pnr_stage
$(PNR_DIR)/$(1).odb: $(2) flow/$(3).tcl $(4) $(PNR_COMMON) $(PNR_SDC)
	@test -n "$$(PNR)" || { echo "PNR is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(PNR_DIR)
	$(PNR_ENV) STAGE_INPUT=$(2) STAGE_OUTPUT=$(PNR_DIR)/$(1) \
	  $$(PNR) flow/$(3).tcl > $(PNR_DIR)/$(1).log 2>&1 \
	  || { tail -30 $(PNR_DIR)/$(1).log; exit 1; }
endef

$(eval $(call pnr_stage,1_floorplan,$(PNR_NETLIST),floorplan,flow/macros.tcl flow/pins.tcl))
$(eval $(call pnr_stage,2_power_grid,$(PNR_DIR)/1_floorplan.odb,power_grid))
$(eval $(call pnr_stage,3_taps,$(PNR_DIR)/2_power_grid.odb,taps))
$(eval $(call pnr_stage,4_scan_swap,$(PNR_DIR)/3_taps.odb,scan_swap))
$(eval $(call pnr_stage,5_global_place,$(PNR_DIR)/4_scan_swap.odb,global_place))
$(eval $(call pnr_stage,6_scan_stitch,$(PNR_DIR)/5_global_place.odb,scan_stitch))
$(eval $(call pnr_stage,7_place,$(PNR_DIR)/6_scan_stitch.odb,place))

.PHONY: floorplan power-grid taps scan-swap global-place scan-stitch place
floorplan:    $(PNR_DIR)/1_floorplan.odb
power-grid:   $(PNR_DIR)/2_power_grid.odb
taps:         $(PNR_DIR)/3_taps.odb
scan-swap:    $(PNR_DIR)/4_scan_swap.odb
global-place: $(PNR_DIR)/5_global_place.odb
scan-stitch:  $(PNR_DIR)/6_scan_stitch.odb
place:        $(PNR_DIR)/7_place.odb

# ----------------------------------------------------------------------------
# Floorplan check: before placement on the tapped floorplan, after it on
# the placed design
# ----------------------------------------------------------------------------

CHECK_FLOORPLAN_ENV := PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SETTINGS=flow/settings.tcl

.PHONY: check-floorplan
check-floorplan: $(PNR_DIR)/3_taps.odb $(PNR_DIR)/7_place.odb
	$(CHECK_FLOORPLAN_ENV) CHECK_STAGE=floorplan CHECK_DEF=$(PNR_DIR)/3_taps.def \
	  $(PNR) scripts/check_floorplan.tcl > $(PNR_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO) |check:' $(PNR_DIR)/check_floorplan.log; exit $$status
	$(CHECK_FLOORPLAN_ENV) CHECK_STAGE=placed CHECK_DEF=$(PNR_DIR)/7_place.def \
	  $(PNR) scripts/check_floorplan.tcl > $(PNR_DIR)/check_placed.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO) |check:' $(PNR_DIR)/check_placed.log; exit $$status

# ----------------------------------------------------------------------------
# Pictures, drawn by OpenROAD's viewer from the stages' DEF files
# ----------------------------------------------------------------------------

$(PNR_DIR)/%.png: $(PNR_DIR)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
	  PICTURE_DEF=$(PNR_DIR)/$*.def PICTURE_FILE=$@ \
	  $(OPENROAD) -exit flow/picture.tcl > $(PNR_DIR)/$*.picture.log 2>&1 \
	  && test -s $@

.PHONY: layout-pictures
layout-pictures: $(PNR_DIR)/3_taps.png $(PNR_DIR)/7_place.png
