# ============================================================================
# eco.mk : Late change on the routed frozen block, from its database to GDS
# ============================================================================

ECO_PNR_DIR     := build/eco_pnr
ECO_PATCH_TCL   := $(ECO_PNR_DIR)/patch.tcl
ECO_NETLIST     := $(ECO_PNR_DIR)/eco_synth.v
ECO_BASE_DB     := build/pnr/13_eco_repair.odb
ECO_CHAIN_LIST  := build/pnr/6_scan_stitch.chains
ECO_PLACED_DB   := $(ECO_PNR_DIR)/12_eco.odb

.PHONY: eco-patch eco-netlist eco-place eco-finish

# Cells and joints of the change, from the frozen and the changed netlists
$(eval $(call content_stamp,$(ECO_PNR_DIR)/patch.md5,$(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) flow/eco_patch.py))

$(ECO_PATCH_TCL): $(ECO_PNR_DIR)/patch.md5
	python3 flow/eco_patch.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $@

# The frozen netlist with the change: the netlist that the variant signs off
$(eval $(call content_stamp,$(ECO_PNR_DIR)/netlist.md5,$(SYNTH_NETLIST) $(ECO_PATCH_TCL) flow/eco_netlist.tcl flow/eco_logic.tcl $(PNR_COMMON)))

$(ECO_NETLIST): $(ECO_PNR_DIR)/netlist.md5
	$(PNR_ENV) STAGE_INPUT=$(SYNTH_NETLIST) ECO_PATCH=$(ECO_PATCH_TCL) ECO_NETLIST=$@ \
	  $(PNR) flow/eco_netlist.tcl > $(ECO_PNR_DIR)/eco_netlist.log 2>&1 \
	  || { tail -30 $(ECO_PNR_DIR)/eco_netlist.log; exit 1; }

# The change placed, stitched and routed on the frozen block's database
$(eval $(call content_stamp,$(ECO_PNR_DIR)/12_eco.md5,$(ECO_BASE_DB) $(ECO_CHAIN_LIST) $(ECO_PATCH_TCL) flow/eco.tcl flow/eco_logic.tcl $(PNR_COMMON) $(PNR_SDC)))

$(ECO_PLACED_DB): $(ECO_PNR_DIR)/12_eco.md5
	$(PNR_ENV) STAGE_INPUT=$(ECO_BASE_DB) STAGE_OUTPUT=$(ECO_PNR_DIR)/12_eco ECO_PATCH=$(ECO_PATCH_TCL) \
	  CHAIN_LIST=$(ECO_CHAIN_LIST) $(PNR) flow/eco.tcl > $(ECO_PNR_DIR)/12_eco.log 2>&1 \
	  || { tail -30 $(ECO_PNR_DIR)/12_eco.log; exit 1; }

eco-patch:   $(ECO_PATCH_TCL)
eco-netlist: $(ECO_NETLIST)
eco-place:   $(ECO_PLACED_DB)

# Limit repair, final views, GDS and pictures by the frozen block's stages
eco-finish: $(ECO_PLACED_DB) $(ECO_NETLIST)
	$(MAKE) PNR_DIR=$(ECO_PNR_DIR) ECO_REPAIR_INPUT=$(ECO_PLACED_DB) finish

# ----------------------------------------------------------------------------
# Frozen cells and macros: at least 97% of the frozen block's standard cells
# unmoved, every macro where it was; the script is seen to fail on the cases
# ----------------------------------------------------------------------------

ECO_FROZEN_ARGS := --macro fakeregfile_64x64 --fill FILLER --min-share 97

.PHONY: check-eco-frozen test-eco-frozen
check-eco-frozen: $(ECO_PNR_DIR)/final.def build/pnr/final.def
	python3 scripts/check_eco_frozen.py build/pnr/final.def $(ECO_PNR_DIR)/final.def $(ECO_FROZEN_ARGS)

test-eco-frozen:
	python3 scripts/check_eco_frozen.py tests/cases/eco_frozen/frozen.def tests/cases/eco_frozen/kept.def $(ECO_FROZEN_ARGS)
	! python3 scripts/check_eco_frozen.py tests/cases/eco_frozen/frozen.def tests/cases/eco_frozen/moved.def $(ECO_FROZEN_ARGS)
	! python3 scripts/check_eco_frozen.py tests/cases/eco_frozen/frozen.def tests/cases/eco_frozen/macro_moved.def $(ECO_FROZEN_ARGS)

# ----------------------------------------------------------------------------
# Picture of the changed block with the new cells marked
# ----------------------------------------------------------------------------

$(ECO_PNR_DIR)/added_cells.txt: $(ECO_PNR_DIR)/final.def build/pnr/final.def scripts/check_eco_frozen.py
	python3 scripts/check_eco_frozen.py build/pnr/final.def $(ECO_PNR_DIR)/final.def $(ECO_FROZEN_ARGS) --marks $@

$(ECO_PNR_DIR)/final_marked.png: $(ECO_PNR_DIR)/final.gds $(ECO_PNR_DIR)/added_cells.txt flow/gds_picture.py
	$(KLAYOUT) -zz -rd gds_file=$< $(PICTURE_ENV) -rd picture_file=$@ -rd width=2000 -rd window="" \
	  -rd marks=$(ECO_PNR_DIR)/added_cells.txt -r flow/gds_picture.py > $(ECO_PNR_DIR)/final_marked.picture.log 2>&1 \
	  && test -s $@

.PHONY: eco-picture
eco-picture: $(ECO_PNR_DIR)/final_marked.png

# Hand-off picture of the changed block's cells by unit, the new cells
# framed; not part of the sign-off, and like flow/flow.mk's unit pictures
# drawn on every call from the files as they are, with no layout prerequisite
$(ECO_PNR_DIR)/final_units.png: FORCE
	$(PICTURE_PYTHON) flow/unit_picture.py --def $(ECO_PNR_DIR)/final.def --lef $(PICTURE_LEFS) --marks $(ECO_PNR_DIR)/added_cells.txt \
	  --picture $@ --table $(ECO_PNR_DIR)/final_units.txt \
	  --title "$(DESIGN) with the late change, $(ECO_PNR_DIR)/final.def: cells by unit, the change's cells framed" \
	  > $(ECO_PNR_DIR)/final_units.log 2>&1 \
	  || { tail -20 $(ECO_PNR_DIR)/final_units.log; rm -f $@; exit 1; }

.PHONY: eco-unit-picture
eco-unit-picture: $(ECO_PNR_DIR)/final_units.png

# ----------------------------------------------------------------------------
# Scan chains of the changed block, against the list that eco.tcl wrote
# ----------------------------------------------------------------------------

.PHONY: eco-check-scan eco-check-scan-enable-timing eco-scan-shift
eco-check-scan: $(ECO_PNR_DIR)/final.odb $(ECO_PLACED_DB)
	CHECK_DB=$(ECO_PNR_DIR)/final.odb CHAIN_LIST=$(ECO_PNR_DIR)/12_eco.chains \
	  $(PNR) scripts/check_scan_chains.tcl > $(ECO_PNR_DIR)/check_scan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO) |check:' $(ECO_PNR_DIR)/check_scan.log; exit $$status

eco-check-scan-enable-timing: $(ECO_PNR_DIR)/final.odb
	$(SCAN_ENABLE_TIMING_ENV) SDC_FILE=$(SDC_SHIFT) STAGE_INPUT=$(ECO_PNR_DIR)/final.odb \
	  $(PNR) scripts/report_scan_enable_timing.tcl > $(ECO_PNR_DIR)/check_scan_enable_timing.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO) |check:' $(ECO_PNR_DIR)/check_scan_enable_timing.log; exit $$status

eco-scan-shift: $(ECO_PNR_DIR)/final.v $(ECO_PLACED_DB)
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_PNR_DIR)/final.v SCAN_CHAINS=$(ECO_PNR_DIR)/12_eco.chains \
	  SCAN_DIR=$(ECO_PNR_DIR)/scan_shift

# ----------------------------------------------------------------------------
# Hand-off views of the changed block
# ----------------------------------------------------------------------------

.PHONY: eco-views
eco-views: $(ECO_PLACED_DB)
	$(MAKE) PNR_DIR=$(ECO_PNR_DIR) ECO_REPAIR_INPUT=$(ECO_PLACED_DB) VIEW_INPUT=$(ECO_PNR_DIR)/final.odb views
