# ==============================================================================
# lp.mk : Synthesis and four-state reset check of the revision
# ==============================================================================

# Included after lp/lp.mk, whose variables these commands use

# The revision synthesizes at high effort, and drops registers that are
# constant from reset or equal to others: 3.4% less standard-cell area, which
# its region densities need (record 17)
LP_SYNTH_EFFORT    := high
LP_SYNTH_REGISTERS := free

$(LP_SYNTH_NETLIST): $(LP_STAMPS)/synth.md5
	rm -rf $(LP_SYNTH_DIR)
	mkdir -p $(LP_SYNTH_DIR)
	SYNTH_EFFORT=$(LP_SYNTH_EFFORT) SYNTH_REGISTERS=$(LP_SYNTH_REGISTERS) timeout 3600 gatesyn --run-record $(LP_SYNTH_DIR)/run.json $(SYNTH_SCRIPT) \
	  $(LP_SYNTH_DIR) $(or $(STRANDS),rtl) $(LP_SYNTH_THREADS) $(SLVT_LIMIT_PCT) $(LP_RTL_FILES) 2> $(LP_SYNTH_DIR)/synth.log
	grep -E 'FLOW-040|FLOW-04[12]' $(LP_SYNTH_DIR)/synth.log || true
	cat $(LP_SYNTH_DIR)/summary.txt

lp-reset-x: $(LP_SRC_DONE)
	rm -rf $(LP_RESET_X_DIR)
	mkdir -p $(LP_RESET_X_DIR)
	timeout 600 poppy sim --top isu_reset_x_tb --seed 1 $(LP_RTL_FILES) models/fakeregfile_64x64.sv \
	  models/ICGx2_ASAP7_75t_L.sv models/ICGx5_ASAP7_75t_L.sv tests/reset_x/isu_reset_x_tb.sv \
	  > $(LP_RESET_X_DIR)/sim.log 2>&1 || { tail -5 $(LP_RESET_X_DIR)/sim.log; exit 1; }
	tail -1 $(LP_RESET_X_DIR)/sim.log
