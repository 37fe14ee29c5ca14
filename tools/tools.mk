# ==============================================================================
# tools.mk : Synthesis and equivalence commands and their options
# ==============================================================================

# ------------------------------------------------------------------------------
# Libraries at the slow corner
# ------------------------------------------------------------------------------

LIB_DIR      := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS    := $(foreach vt,LVT SLVT,\
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                $(LIB_DIR)/fakeregfile_64x64.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_THREADS  := 8
SYNTH_SCRIPT   := tools/synth.tcl
SLVT_LIMIT_PCT ?= 28

$(eval $(call content_stamp,$(STAMP_DIR)/synth.md5,$(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT),strands $(STRANDS)))

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.md5
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	timeout 3600 gatesyn --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) \
	  $(SYNTH_DIR) $(or $(STRANDS),rtl) $(SYNTH_THREADS) $(SLVT_LIMIT_PCT) $(RTL_FILES) 2> $(SYNTH_DIR)/synth.log
	grep -E 'FLOW-040|FLOW-04[12]' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/summary.txt

synth: $(SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

PNR := laypnr -exit

# The netlist of the placed database, for the equivalence check
$(PLACED_NETLIST): $(PNR_DIR)/7_place.odb tools/write_netlist.tcl
	NETLIST_DB=$< NETLIST_FILE=$@ $(PNR) tools/write_netlist.tcl > $(PNR_DIR)/7_place.netlist.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/7_place.netlist.log; exit 1; }

# ------------------------------------------------------------------------------
# Equivalence of a netlist with the RTL
# ------------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the resolved folder with its inputs one level below.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_THREADS := 4
EQUIV_JOB     := tools/equiv.yaml
EQUIV_HINTS   ?= $(SYNTH_DIR)/hints
EQUIV_RTL     ?= $(RTL_FILES)

equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(DESIGN) $(if $(STRANDS),-G STRANDS=$(STRANDS)) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL) \
	  2> $(EQUIV_DIR)/ref.log
	python3 scripts/drop_output.py scan_out < $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/hints
	sed -e 's|@TOP@|$(DESIGN)|g' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	  -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|" -e 's|,\]|]|' $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && timeout 3600 eqcheck --config job.yaml

equiv-synth:
	$(MAKE) equiv EQUIV_NETLIST=$(SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Scan shift through every chain of a netlist, and four-state reset check
# ------------------------------------------------------------------------------

SCAN_NETLIST ?= $(PNR_DIR)/final.v
SCAN_CHAINS  ?= $(PNR_DIR)/6_scan_stitch.chains
SCAN_DIR     := $(BUILD)/scan_shift
RESET_X_DIR  := $(BUILD)/reset_x

.PHONY: scan-shift reset-x
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	gatesyn models $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -o $(SCAN_DIR)/cells.v 2> $(SCAN_DIR)/models.log
	python3 scripts/netlist_cell_models.py $(SCAN_NETLIST) > $(SCAN_DIR)/extra_cells.sv
	timeout 1200 poppy sim --top isu_scan_shift_tb --seed 1 -nospecify $(SCAN_DIR)/cells.v $(SCAN_DIR)/extra_cells.sv \
	  models/fakeregfile_64x64.sv $(SCAN_NETLIST) tests/scan_shift/isu_scan_shift_tb.sv > $(SCAN_DIR)/sim.log 2>&1
	python3 scripts/check_scan_shift.py $(SCAN_CHAINS) $(SCAN_DIR)/sim.log

reset-x:
	rm -rf $(RESET_X_DIR)
	mkdir -p $(RESET_X_DIR)
	timeout 600 poppy sim --top isu_reset_x_tb --seed 1 $(RTL_FILES) models/fakeregfile_64x64.sv \
	  models/ICGx2_ASAP7_75t_L.sv tests/reset_x/isu_reset_x_tb.sv > $(RESET_X_DIR)/sim.log 2>&1 \
	  || { tail -5 $(RESET_X_DIR)/sim.log; exit 1; }
	tail -1 $(RESET_X_DIR)/sim.log
