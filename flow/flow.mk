# ============================================================================
# flow.mk : Layout stages of helvellyn_isu, from netlist to GDS
# ============================================================================

PNR_DIR      ?= build/pnr
PNR_NETLIST  ?= build/synth/helvellyn_isu.v
PNR_SDC      ?= constraints/func.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad
KLAYOUT      ?= klayout

PNR_COMMON   := flow/settings.tcl flow/setup.tcl
PNR_ENV      := PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(PNR_SDC)

# Stage: name, input, script, extra scripts
define pnr_stage
$$(eval $$(call content_stamp,$(PNR_DIR)/$(1).md5,$(2) flow/$(3).tcl $(4) $(PNR_COMMON) $(PNR_SDC)))

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).md5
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
$(eval $(call pnr_stage,8_cts,$(PNR_DIR)/7_place.odb,cts))
$(eval $(call pnr_stage,9_cts_repair,$(PNR_DIR)/8_cts.odb,cts_repair))
$(eval $(call pnr_stage,10_global_route,$(PNR_DIR)/9_cts_repair.odb,global_route))
$(eval $(call pnr_stage,11_detailed_route,$(PNR_DIR)/10_global_route.odb,detailed_route))

$(eval $(call pnr_stage,12_finish,$(PNR_DIR)/11_detailed_route.odb,finish))

# Limit repair on the filled database, then the final database, DEF and
# netlist beside the stage's own. A later change enters here with its own
# placed and routed database.
ECO_REPAIR_INPUT ?= $(PNR_DIR)/12_finish.odb

$(eval $(call content_stamp,$(PNR_DIR)/13_eco_repair.md5,$(ECO_REPAIR_INPUT) flow/eco_repair.tcl $(PNR_COMMON) $(PNR_SDC)))

$(PNR_DIR)/13_eco_repair.odb $(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v &: $(PNR_DIR)/13_eco_repair.md5
	$(PNR_ENV) STAGE_INPUT=$(ECO_REPAIR_INPUT) STAGE_OUTPUT=$(PNR_DIR)/13_eco_repair FINAL_OUTPUT=$(PNR_DIR)/final \
	  $(PNR) flow/eco_repair.tcl > $(PNR_DIR)/13_eco_repair.log 2>&1 \
	  || { tail -30 $(PNR_DIR)/13_eco_repair.log; exit 1; }

.PHONY: floorplan power-grid taps scan-swap global-place scan-stitch place
.PHONY: cts global-route route eco-repair finish gds
floorplan:    $(PNR_DIR)/1_floorplan.odb
power-grid:   $(PNR_DIR)/2_power_grid.odb
taps:         $(PNR_DIR)/3_taps.odb
scan-swap:    $(PNR_DIR)/4_scan_swap.odb
global-place: $(PNR_DIR)/5_global_place.odb
scan-stitch:  $(PNR_DIR)/6_scan_stitch.odb
place:        $(PNR_DIR)/7_place.odb
cts:          $(PNR_DIR)/9_cts_repair.odb
global-route: $(PNR_DIR)/10_global_route.odb
route:        $(PNR_DIR)/11_detailed_route.odb
eco-repair:   $(PNR_DIR)/13_eco_repair.odb
finish:       $(PNR_DIR)/final.gds $(PNR_DIR)/final.v $(PNR_DIR)/final.png $(PNR_DIR)/final_detail.png
gds:          $(PNR_DIR)/final.gds

# ----------------------------------------------------------------------------
# GDS: the final DEF with the cells' layouts, through the platform's layer
# map; the lane SRAM has no layout and stays an empty cell
# ----------------------------------------------------------------------------

GDS_LEFS      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
GDS_CELLS     := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                 $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY := fakeregfile_.*

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/gds.py
	$(KLAYOUT) -zz -rd def_file=$< -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd out_file=$@ -r flow/gds.py > $(PNR_DIR)/final.gds.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/final.gds.log; rm -f $@; exit 1; }

# Pictures of the routed design from the GDS: the whole die with its cells,
# and a window, in microns, over cluster 0's east SRAM pair, its pin
# channel and the keep-out's north-west corner, with the wires on M2 to M4
PICTURE_ENV    := -rd macro_lef=$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef -rd macro_name=fakeregfile_64x64
DETAIL_WINDOW  := 66 28 110 50

$(PNR_DIR)/final.png: $(PNR_DIR)/final.gds flow/gds_picture.py
	$(KLAYOUT) -zz -rd gds_file=$< $(PICTURE_ENV) -rd picture_file=$@ -rd width=2000 -rd window="" \
	  -r flow/gds_picture.py > $(PNR_DIR)/final.picture.log 2>&1 \
	  && test -s $@

$(PNR_DIR)/final_detail.png: $(PNR_DIR)/final.gds flow/gds_picture.py
	$(KLAYOUT) -zz -rd gds_file=$< $(PICTURE_ENV) -rd picture_file=$@ -rd width=1600 -rd window="$(DETAIL_WINDOW)" \
	  -r flow/gds_picture.py > $(PNR_DIR)/final_detail.picture.log 2>&1 \
	  && test -s $@

# Hand-off pictures from the final DEF: the cells coloured by unit, with the
# table of cells per unit beside it; the placement density per bin, with the
# late-change strips of the floorplan; the routing track use per bin and
# layer, with the global route's overflowed cells. Not part of the sign-off.
# The layouts are no prerequisites, so that drawing never rebuilds a signed-
# off layout: each call draws the pictures again from the files as they are,
# and a missing file fails the script.
PICTURE_PYTHON  ?= $(or $(PYTHON_EXE),python3)
PICTURE_LEFS    := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
PICTURE_TECH    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ROUTE_LAYERS    := M2 M3 M4 M5 M6 M7

$(PNR_DIR)/final_units.png: FORCE
	$(PICTURE_PYTHON) flow/unit_picture.py --def $(PNR_DIR)/final.def --lef $(PICTURE_LEFS) --picture $@ \
	  --table $(PNR_DIR)/final_units.txt --title "$(DESIGN), $(PNR_DIR)/final.def: cells by unit" \
	  > $(PNR_DIR)/final_units.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/final_units.log; rm -f $@; exit 1; }

$(PNR_DIR)/final_density.png: FORCE
	$(PICTURE_PYTHON) flow/density_map.py --def $(PNR_DIR)/final.def --lef $(PICTURE_LEFS) --strips $(PNR_DIR)/1_floorplan.def \
	  --picture $@ --title "$(DESIGN), $(PNR_DIR)/final.def: placement density" \
	  > $(PNR_DIR)/final_density.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/final_density.log; rm -f $@; exit 1; }

$(PNR_DIR)/final_congestion.png: FORCE
	$(PICTURE_PYTHON) flow/congestion_map.py --def $(PNR_DIR)/final.def --tech-lef $(PICTURE_TECH) --lef $(PICTURE_LEFS) \
	  --layers $(ROUTE_LAYERS) --overflow $(PNR_DIR)/10_global_route.congestion.rpt \
	  --picture $@ --title "$(DESIGN), $(PNR_DIR)/final.def: routing track use" \
	  > $(PNR_DIR)/final_congestion.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/final_congestion.log; rm -f $@; exit 1; }

.PHONY: unit-pictures
unit-pictures: $(PNR_DIR)/final_units.png $(PNR_DIR)/final_density.png $(PNR_DIR)/final_congestion.png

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

# Region densities of the placed design, a target of the plan apart from the
# floorplan targets that CI holds
.PHONY: check-density
check-density: $(PNR_DIR)/7_place.odb
	$(CHECK_FLOORPLAN_ENV) CHECK_STAGE=density CHECK_DEF=$(PNR_DIR)/7_place.def \
	  $(PNR) scripts/check_floorplan.tcl > $(PNR_DIR)/check_density.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO) |check:' $(PNR_DIR)/check_density.log; exit $$status

# ----------------------------------------------------------------------------
# Threshold-voltage share and clock-gated register share of the final layout
# ----------------------------------------------------------------------------

.PHONY: check-cells
check-cells: $(PNR_DIR)/final.odb
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(PNR_DIR)/final.def \
	  $(PNR) scripts/check_cells.tcl > $(PNR_DIR)/check_cells.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) |check:' $(PNR_DIR)/check_cells.log; exit $$status

# ----------------------------------------------------------------------------
# Clock trees: insertion delay and skew per clock and corner, and between
# the clocks, after the tree's repair and on the final layout
# ----------------------------------------------------------------------------

CHECK_CLOCKS_ENV := $(PNR_ENV) FLOW_SETUP=flow/setup.tcl

.PHONY: check-clocks
check-clocks: $(PNR_DIR)/9_cts_repair.odb $(PNR_DIR)/final.odb
	$(CHECK_CLOCKS_ENV) STAGE_INPUT=$(PNR_DIR)/9_cts_repair.odb $(PNR) scripts/check_clocks.tcl \
	  > $(PNR_DIR)/check_clocks_cts.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO) |check:' $(PNR_DIR)/check_clocks_cts.log; exit $$status
	$(CHECK_CLOCKS_ENV) STAGE_INPUT=$(PNR_DIR)/final.odb $(PNR) scripts/check_clocks.tcl \
	  > $(PNR_DIR)/check_clocks_final.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO) |check:' $(PNR_DIR)/check_clocks_final.log; exit $$status

# ----------------------------------------------------------------------------
# Clock arrival at the SRAMs and at the registers that feed them and take
# their read data, one corner a session, for release 1.0 (base), the late
# change (eco) and the low-power revision (lp, whose SRAM ports each have a
# clock gate of their own), on sign-off's parasitics of the runs that make
# signoff writes (build/signoff, build/signoff_eco and build/signoff_lp);
# give SRAM_CLOCK_SPEF_base, _eco or _lp another run's parasitics folder to
# read that run's.
# The layouts are no prerequisites, so that the report never rebuilds a
# signed-off layout; the script fails on a missing input. Two sessions at
# once (make -j2) keep within four threads. With SRAM_CLOCK_SPEF_base (or
# _eco, _lp) set empty, the script extracts with the flow's rules instead;
# give that run its own SRAM_CLOCK_DIR.
# ----------------------------------------------------------------------------

SRAM_CLOCK_DIR       ?= build/sram_clock
SRAM_CLOCK_CORNERS   := SS TT FF
SRAM_CLOCK_VARIANTS  := base eco lp
SRAM_CLOCK_THREADS   := 2
SRAM_CLOCK_DB_base   ?= build/pnr/final.odb
SRAM_CLOCK_DB_eco    ?= build/eco_pnr/final.odb
SRAM_CLOCK_DB_lp     ?= build/lp_pnr/final.odb
SRAM_CLOCK_SPEF_base ?= build/signoff/parasitics
SRAM_CLOCK_SPEF_eco  ?= build/signoff_eco/parasitics
SRAM_CLOCK_SPEF_lp   ?= build/signoff_lp/parasitics

define sram_clock_report
.PHONY: sram-clock-$(1)-$(2)
sram-clock-$(1)-$(2):
	@mkdir -p $(SRAM_CLOCK_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) VARIANT=$(1) CORNER=$(2) STAGE_INPUT=$$(SRAM_CLOCK_DB_$(1)) \
	  SPEF_FILE=$$(if $$(SRAM_CLOCK_SPEF_$(1)),$$(SRAM_CLOCK_SPEF_$(1))/$(2).spef) SDC_FILE=$(PNR_SDC) REPORT_DIR=$(SRAM_CLOCK_DIR) \
	  THREADS=$(SRAM_CLOCK_THREADS) $$(PNR) scripts/report_sram_clock.tcl > $(SRAM_CLOCK_DIR)/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(SRAM_CLOCK_DIR)/$(1)_$(2).log; exit 1; }
	@grep '^INFO' $(SRAM_CLOCK_DIR)/$(1)_$(2).log
endef

$(foreach variant,$(SRAM_CLOCK_VARIANTS),$(foreach corner,$(SRAM_CLOCK_CORNERS),\
  $(eval $(call sram_clock_report,$(variant),$(corner)))))

.PHONY: report-sram-clock
report-sram-clock: $(foreach variant,$(SRAM_CLOCK_VARIANTS),$(foreach corner,$(SRAM_CLOCK_CORNERS),sram-clock-$(variant)-$(corner)))

# ----------------------------------------------------------------------------
# Scan-enable tree: worst routed slew per corner against the slew limit less
# the routed repair margin (flow/settings.tcl)
# ----------------------------------------------------------------------------

SCAN_ENABLE_ENV := $(PNR_ENV) FLOW_SETUP=flow/setup.tcl SLEW_LIMIT_NS=0.32

.PHONY: check-scan-enable
check-scan-enable: $(PNR_DIR)/final.odb
	$(SCAN_ENABLE_ENV) STAGE_INPUT=$(PNR_DIR)/final.odb $(PNR) scripts/report_scan_enable.tcl \
	  > $(PNR_DIR)/check_scan_enable.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO) |check:' $(PNR_DIR)/check_scan_enable.log; exit $$status

# ----------------------------------------------------------------------------
# Scan-enable timing: shift-mode setup and hold from scan_en to every load of
# its tree at both corners, and the window at the pin. The test runs the
# check with scan_en held by case analysis, which must leave it untimed and
# fail.
# ----------------------------------------------------------------------------

SCAN_ENABLE_TIMING_ENV := PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SETUP=flow/setup.tcl
SCAN_ENABLE_CASE_DIR   := $(BUILD)/scan_enable_case

.PHONY: check-scan-enable-timing test-scan-enable-timing
check-scan-enable-timing: $(PNR_DIR)/final.odb
	$(SCAN_ENABLE_TIMING_ENV) SDC_FILE=$(SDC_SHIFT) STAGE_INPUT=$(PNR_DIR)/final.odb \
	  $(PNR) scripts/report_scan_enable_timing.tcl > $(PNR_DIR)/check_scan_enable_timing.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO) |check:' $(PNR_DIR)/check_scan_enable_timing.log; exit $$status

test-scan-enable-timing: $(PNR_DIR)/final.odb
	mkdir -p $(SCAN_ENABLE_CASE_DIR)
	sed -e '/\[get_ports scan_en\]$$/d' $(SDC_SHIFT) > $(SCAN_ENABLE_CASE_DIR)/shift_case_analysis.sdc
	echo 'set_case_analysis 1 [get_ports scan_en]' >> $(SCAN_ENABLE_CASE_DIR)/shift_case_analysis.sdc
	$(SCAN_ENABLE_TIMING_ENV) SDC_FILE=$(SCAN_ENABLE_CASE_DIR)/shift_case_analysis.sdc STAGE_INPUT=$(PNR_DIR)/final.odb \
	  $(PNR) scripts/report_scan_enable_timing.tcl > $(SCAN_ENABLE_CASE_DIR)/check.log 2>&1; \
	  status=$$?; grep -E '^FAIL ' $(SCAN_ENABLE_CASE_DIR)/check.log | head -5; \
	  if [ $$status -eq 0 ] || ! grep -q 'no timed path from scan_en' $(SCAN_ENABLE_CASE_DIR)/check.log; then \
	    echo "FAIL the check did not find scan_en untimed under case analysis"; exit 1; fi; \
	  echo "PASS the check fails with scan_en held by case analysis in shift mode"

# ----------------------------------------------------------------------------
# Scan chains of the final layout against the list that stitching wrote
# ----------------------------------------------------------------------------

.PHONY: check-scan
check-scan: $(PNR_DIR)/final.odb $(PNR_DIR)/6_scan_stitch.odb
	CHECK_DB=$(PNR_DIR)/final.odb CHAIN_LIST=$(PNR_DIR)/6_scan_stitch.chains \
	  $(PNR) scripts/check_scan_chains.tcl > $(PNR_DIR)/check_scan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO) |check:' $(PNR_DIR)/check_scan.log; exit $$status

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
