# SRAM PORT GATE LEAF COPIES
# After the trees each SRAM port gate's clock input takes a copy of the nearest register leaf driver,
# and the step stops if that leaf is gated. On release 3.0's CTS database, with the copies taken off
# again, the step must take all twelve gate inputs, and stop once the nearest leaf of one gate is put
# behind a clock gate. The database comes from make low-power, which this target does not run.
LEAF_COPY_DIR := build/leaf_copy
LEAF_COPY_DESIGN := build/ring_finder_low_power/6_cts.odb
LEAF_COPY_PIN := u_bank1.u_port0_gate.u_cell/CLK
LEAF_COPY_GATE := leaf_copy_gate (sky130_fd_sc_hd__sdlclkp_1)

# The step on the database, into $(LEAF_COPY_DIR)/$(1).log, with CASE_PIN $(2).
leaf_copy_run = LEVEL=ring_finder_low_power TOP=ring_finder_low_power SDC_FILE=constraints/ring_finder_low_power/flow.sdc \
  PARTITION_VIEWS=build/ring_scorer_low_power/abstract RESULTS_DIR=$(LEAF_COPY_DIR)/$(1) CASE_DESIGN=$(LEAF_COPY_DESIGN) \
  CASE_PIN=$(2) $(PNR) tests/cases/leaf_copy/gated_leaf.tcl > $(LEAF_COPY_DIR)/$(1).log 2>&1

.PHONY: test-leaf-copy
test-leaf-copy:
	@rm -rf $(LEAF_COPY_DIR) && mkdir -p $(LEAF_COPY_DIR)
	@$(call leaf_copy_run,release,) \
	  || { tail -20 $(LEAF_COPY_DIR)/release.log; echo "CHECK test-leaf-copy FAIL the step stops on the release's own database"; exit 1; }
	@test $$(grep -c '^cts: .* takes .*, an ungated leaf reached from clk through' $(LEAF_COPY_DIR)/release.log) -eq 12 \
	  || { grep '^cts:' $(LEAF_COPY_DIR)/release.log; echo "CHECK test-leaf-copy FAIL not twelve ungated leaves on the release's own database"; exit 1; }
	@if $(call leaf_copy_run,gated,$(LEAF_COPY_PIN)); then \
	  echo "CHECK test-leaf-copy FAIL passed a gated nearest leaf of $(LEAF_COPY_PIN)"; exit 1; fi
	@grep -q 'cts: $(LEAF_COPY_PIN): nearest leaf driver .* is gated by $(LEAF_COPY_GATE)' $(LEAF_COPY_DIR)/gated.log \
	  || { tail -20 $(LEAF_COPY_DIR)/gated.log; echo "CHECK test-leaf-copy FAIL failed, but not on the gated leaf of $(LEAF_COPY_PIN)"; exit 1; }
	@grep '^gated_leaf: .*nearest leaf' $(LEAF_COPY_DIR)/gated.log
	@echo "CHECK test-leaf-copy PASS stops on $(LEAF_COPY_PIN) with its nearest leaf gated (tests/cases/leaf_copy/gated_leaf.tcl): $$(grep -o 'cts: $(LEAF_COPY_PIN): .*' $(LEAF_COPY_DIR)/gated.log)"
