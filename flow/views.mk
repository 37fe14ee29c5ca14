# ============================================================================
# views.mk : Hand-off views of the routed block
# ============================================================================

VIEW_DIR     ?= build/views
VIEW_INPUT   ?= build/pnr/final.odb
VIEW_CORNERS := SS TT FF

$(VIEW_DIR)/helvellyn_isu.spef $(VIEW_DIR)/helvellyn_isu.lef $(VIEW_DIR)/helvellyn_isu.v $(VIEW_DIR)/helvellyn_isu.pins &: \
    $(VIEW_INPUT) flow/views.tcl flow/settings.tcl
	@test -n "$(PNR)" || { echo "PNR is not set (tools/tools.mk)"; exit 1; }
	mkdir -p $(VIEW_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_KIND=layout VIEW_DIR=$(VIEW_DIR) VIEW_INPUT=$(VIEW_INPUT) \
	  $(PNR) flow/views.tcl > $(VIEW_DIR)/layout.log 2>&1 || { tail -20 $(VIEW_DIR)/layout.log; exit 1; }

$(VIEW_DIR)/helvellyn_isu_%.lib: $(VIEW_DIR)/helvellyn_isu.spef $(VIEW_INPUT) flow/views.tcl $(PNR_SDC)
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_KIND=timing VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) VIEW_INPUT=$(VIEW_INPUT) \
	  SDC_FILE=$(PNR_SDC) $(PNR) flow/views.tcl > $(VIEW_DIR)/timing_$*.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/timing_$*.log; exit 1; }

# The GDS and the SDC of both modes go with the views
$(VIEW_DIR)/helvellyn_isu.gds: $(PNR_DIR)/final.gds
	mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(VIEW_DIR)
	cp $< $@

.PHONY: views
views: $(VIEW_DIR)/helvellyn_isu.spef $(VIEW_DIR)/helvellyn_isu.lef $(VIEW_DIR)/helvellyn_isu.v $(VIEW_DIR)/helvellyn_isu.pins \
       $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/helvellyn_isu_$(corner).lib) \
       $(VIEW_DIR)/helvellyn_isu.gds $(VIEW_DIR)/func.sdc $(VIEW_DIR)/shift.sdc
