# ==============================================================================
# sram_gate.mk : Bench of the low-power SRAM wrapper and its faulty copies
# ==============================================================================

# lp-sram-gate-test runs the bench on the revision's wrapper, which must pass.
# test-sram-gate-bench runs it on each faulty copy, which must fail by the
# bench's own verdict; a failure to compile or a time-out does not count.

SRAM_GATE_DIR     := $(BUILD)/sram_gate
SRAM_GATE_RTL     := $(BUILD)/lp/src/rtl
SRAM_GATE_SRC     := $(BUILD)/lp/src/copied.md5
SRAM_GATE_SEED    ?= 1
SRAM_GATE_FAULTS  := tests/cases/sram_gate/read_clock_ungated.sv \
                     tests/cases/sram_gate/read_gate_unlatched.sv \
                     tests/cases/sram_gate/write_gate_by_read.sv \
                     tests/cases/sram_gate/test_enable_unused.sv
SRAM_GATE_SIM     := timeout 600 poppy sim --top isu_sram_gate_tb --seed $(SRAM_GATE_SEED) --timescale 1ns/1ps \
                     -f tests/sram_gate/sram_gate.f $(SRAM_GATE_RTL)/isu_clock_gate.sv

.PHONY: lp-sram-gate-test test-sram-gate-bench

lp-sram-gate-test: $(SRAM_GATE_SRC)
	rm -rf $(SRAM_GATE_DIR)/good
	mkdir -p $(SRAM_GATE_DIR)/good
	$(SRAM_GATE_SIM) $(SRAM_GATE_RTL)/isu_sram_64x64.sv > $(SRAM_GATE_DIR)/good/sim.log 2>&1 \
	  || { tail -5 $(SRAM_GATE_DIR)/good/sim.log; exit 1; }
	tail -1 $(SRAM_GATE_DIR)/good/sim.log

# Exit 1 with the bench's FAIL line is the only accepted result
test-sram-gate-bench: $(SRAM_GATE_SRC)
	rm -rf $(SRAM_GATE_DIR)/faulty
	mkdir -p $(SRAM_GATE_DIR)/faulty
	for wrapper in $(SRAM_GATE_FAULTS); do \
	  log=$(SRAM_GATE_DIR)/faulty/$$(basename $$wrapper .sv).log; \
	  status=0; \
	  $(SRAM_GATE_SIM) $$wrapper > $$log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q 'SRAM GATE FAIL' $$log; then \
	    echo "$$wrapper: expected the bench to fail, exit status $$status"; \
	    tail -5 $$log; \
	    exit 1; \
	  fi; \
	  echo "$$wrapper: failed as required: $$(grep -m 1 'ERROR' $$log)"; \
	done
