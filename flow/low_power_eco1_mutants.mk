# PORT GATE MUTANTS OF RELEASE 3.1
# Two mutants of release 3.1's port gate enables pass the bench, since a port clocked at the wrong
# edges changes no function: ring bank 0's port 0 gate with its reset term inverted, and bitmap bank
# 2's port 1 trailing select register read inverted. The clock-edge check with release 3.1's reset
# count must fail on each, made alone in a copy of the release's RTL, on the mutated port. The check
# runs first on the release's own RTL, where it must pass.
LOW_POWER_ECO1_MUTANTS := build/mutants_low_power_eco1
LOW_POWER_ECO1_RTL := $(shell tclsh scripts/design.tcl designs/ring_finder_low_power_eco1.json files)

.PHONY: test-port-edges-mutants-low-power-eco1

# Mutant $(1), made by tests/cases/port_edges/$(2) on instance $(3), must fail on $(4). $(5) names it.
define port_edges_eco1_mutant
	@tclsh tests/cases/port_edges/$(2) $(LOW_POWER_ECO1_SOURCES) $(LOW_POWER_ECO1_MUTANTS)/$(1)/src $(3) > /dev/null \
	  || { echo "CHECK test-port-edges-mutants-low-power-eco1 FAIL no mutant $(1) made"; exit 1; }
	@if $(CHECK_MAKE) check-port-edges $(LOW_POWER_ECO1_CHECKS) CHECK_STAGE=rtl CHECK_DIR=$(LOW_POWER_ECO1_MUTANTS)/$(1) \
	  PORT_EDGES_NETLISTS="$(patsubst $(LOW_POWER_ECO1_SOURCES)/%,$(LOW_POWER_ECO1_MUTANTS)/$(1)/src/%,$(LOW_POWER_ECO1_RTL))" \
	  > $(LOW_POWER_ECO1_MUTANTS)/$(1)/port-edges.log 2>&1; then \
	  cat $(LOW_POWER_ECO1_MUTANTS)/$(1)/port-edges.log; echo "CHECK test-port-edges-mutants-low-power-eco1 FAIL passed $(1)"; exit 1; fi
	@grep -q '^CHECK port-edges FAIL .*$(4): [0-9]* clock edges' $(LOW_POWER_ECO1_MUTANTS)/$(1)/port-edges.log \
	  || { cat $(LOW_POWER_ECO1_MUTANTS)/$(1)/port-edges.log; \
	  echo "CHECK test-port-edges-mutants-low-power-eco1 FAIL $(1) failed, but not on $(4)"; exit 1; }
	@grep '^$(firstword $(4)) ' $(LOW_POWER_ECO1_MUTANTS)/$(1)/port-edges.log
	@echo "CHECK test-port-edges-mutants-low-power-eco1 PASS fails on the RTL with $(5): $$(grep '^CHECK port-edges FAIL' \
	  $(LOW_POWER_ECO1_MUTANTS)/$(1)/port-edges.log | cut -d' ' -f4-)"
endef

test-port-edges-mutants-low-power-eco1: build/low_power_eco1/sources.done
	@rm -rf $(LOW_POWER_ECO1_MUTANTS) && mkdir -p $(LOW_POWER_ECO1_MUTANTS)/release
	@$(CHECK_MAKE) check-port-edges $(LOW_POWER_ECO1_CHECKS) CHECK_STAGE=rtl CHECK_DIR=$(LOW_POWER_ECO1_MUTANTS)/release \
	  PORT_EDGES_NETLISTS="$(LOW_POWER_ECO1_RTL)" > $(LOW_POWER_ECO1_MUTANTS)/release/port-edges.log 2>&1 \
	  || { cat $(LOW_POWER_ECO1_MUTANTS)/release/port-edges.log; \
	  echo "CHECK test-port-edges-mutants-low-power-eco1 FAIL the check fails on the release's own RTL"; exit 1; }
	$(call port_edges_eco1_mutant,ring_bank0_port0_reset,ring_bank_mutant.tcl,u_ring_bank0,u_ring_bank0.u_macro port 0,u_ring_bank0.u_port0_gate taking rst_n for ~rst_n)
	$(call port_edges_eco1_mutant,bank2_port1_select_qq,bitmap_bank_mutant.tcl,u_bank2,u_bank2.u_macro port 1,u_bank2.port1_select_qq inverted)
