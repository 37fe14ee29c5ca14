# ==============================================================================
# eco.mk : Patched sources and synthesis of the eco variant
# ==============================================================================

# Included from the Makefile after the content_stamp macro. The frozen rtl/
# and tb/ stay as they are; the eco variant is a patched copy of both, with
# the new modules of eco/rtl/ beside them.

ECO_DIR          := $(BUILD)/eco
ECO_SRC          := $(ECO_DIR)/src
ECO_STAMPS       := $(ECO_DIR)/stamps
ECO_PATCHES      := eco/rtl.patch eco/tb.patch
ECO_NEW_RTL      := $(sort $(wildcard eco/rtl/*.sv))
ECO_FROZEN_FILES := $(sort $(wildcard rtl/*.sv tb/*))
ECO_SRC_DONE     := $(ECO_SRC)/copied.md5

# Sources of the variant, in the order that eco/design.json gives
ECO_RTL_FILES    := $(shell python3 -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))")

.PHONY: eco-src eco-synth

# ------------------------------------------------------------------------------
# Patched copy: rtl/ and tb/ copied, the patches applied, new files added
# ------------------------------------------------------------------------------

$(eval $(call content_stamp,$(ECO_STAMPS)/src.md5,$(ECO_FROZEN_FILES) $(ECO_PATCHES) $(ECO_NEW_RTL),eco sources))

$(ECO_SRC_DONE): $(ECO_STAMPS)/src.md5
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cp $(ECO_NEW_RTL) $(ECO_SRC)/rtl/
	cp $< $@

eco-src: $(ECO_SRC_DONE)

# ------------------------------------------------------------------------------
# Synthesis of the variant, with the script and settings of the base
# ------------------------------------------------------------------------------

ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_SYNTH_THREADS := 4

$(eval $(call content_stamp,$(ECO_STAMPS)/synth.md5,$(ECO_SRC_DONE) $(SDC_FUNC) $(SYNTH_SCRIPT),strands $(STRANDS)))

$(ECO_SYNTH_NETLIST): $(ECO_STAMPS)/synth.md5
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	timeout 3600 gatesyn --run-record $(ECO_SYNTH_DIR)/run.json $(SYNTH_SCRIPT) \
	  $(ECO_SYNTH_DIR) $(or $(STRANDS),rtl) $(ECO_SYNTH_THREADS) $(SLVT_LIMIT_PCT) $(ECO_RTL_FILES) 2> $(ECO_SYNTH_DIR)/synth.log
	grep -E 'FLOW-040|FLOW-04[12]' $(ECO_SYNTH_DIR)/synth.log || true
	cat $(ECO_SYNTH_DIR)/summary.txt

eco-synth: $(ECO_SYNTH_NETLIST)
