# CLOCK GATE TESTS OF RELEASE 3.0
# Two tests of release 3.0's gates that its sign-off does not make: the SRAM port clock-edge check
# on a mutant that the bench lets pass, and each gated register group against release 1.3's enable
# muxes. Both read the release's patched sources and build no layout.
GATE_TESTS := build/gate_tests
LOW_POWER_RTL := $(shell tclsh scripts/design.tcl designs/ring_finder_low_power.json files)

# PORT 1 TRAILING REGISTER MUTANT
# The trailing select register of bitmap bank 2's port 1 read inverted, in u_bank2 only. The bench
# passes on it, since port 1 only reads, so the port's clock-edge count must catch it. The check runs
# first on the release's own RTL, where it must pass.
PORT_EDGES_MUTANT_DIR := $(GATE_TESTS)/port_edges_mutant
PORT_EDGES_MUTANT_RTL := $(patsubst $(LOW_POWER_SOURCES)/%,$(PORT_EDGES_MUTANT_DIR)/src/%,$(LOW_POWER_RTL))
PORT_EDGES_MUTANT_PORT := u_bank2.u_macro port 1

.PHONY: test-port-edges-mutant check-gated-groups test-check-gated-groups

test-port-edges-mutant: $(LOW_POWER)/sources.done
	@rm -rf $(PORT_EDGES_MUTANT_DIR) && mkdir -p $(PORT_EDGES_MUTANT_DIR)/release
	@$(CHECK_MAKE) check-port-edges $(LOW_POWER_CHECKS) CHECK_STAGE=rtl CHECK_DIR=$(PORT_EDGES_MUTANT_DIR)/release \
	  PORT_EDGES_NETLISTS="$(LOW_POWER_RTL)" > $(PORT_EDGES_MUTANT_DIR)/release/port-edges.log 2>&1 \
	  || { cat $(PORT_EDGES_MUTANT_DIR)/release/port-edges.log; echo "CHECK test-port-edges-mutant FAIL the check fails on the release's own RTL"; exit 1; }
	@tclsh tests/cases/port_edges/bitmap_bank_mutant.tcl $(LOW_POWER_SOURCES) $(PORT_EDGES_MUTANT_DIR)/src u_bank2 > /dev/null \
	  || { echo "CHECK test-port-edges-mutant FAIL no mutant made"; exit 1; }
	@if $(CHECK_MAKE) check-port-edges $(LOW_POWER_CHECKS) CHECK_STAGE=rtl CHECK_DIR=$(PORT_EDGES_MUTANT_DIR) \
	  PORT_EDGES_NETLISTS="$(PORT_EDGES_MUTANT_RTL)" > $(PORT_EDGES_MUTANT_DIR)/port-edges.log 2>&1; then \
	  cat $(PORT_EDGES_MUTANT_DIR)/port-edges.log; echo "CHECK test-port-edges-mutant FAIL passed the mutant"; exit 1; fi
	@grep -q '^CHECK port-edges FAIL .*$(PORT_EDGES_MUTANT_PORT): [0-9]* clock edges' $(PORT_EDGES_MUTANT_DIR)/port-edges.log \
	  || { cat $(PORT_EDGES_MUTANT_DIR)/port-edges.log; echo "CHECK test-port-edges-mutant FAIL failed, but not on $(PORT_EDGES_MUTANT_PORT)"; exit 1; }
	@grep '^u_bank' $(PORT_EDGES_MUTANT_DIR)/port-edges.log
	@echo "CHECK test-port-edges-mutant PASS fails on the RTL with u_bank2.port1_select_qq inverted: $$(grep '^CHECK port-edges FAIL' $(PORT_EDGES_MUTANT_DIR)/port-edges.log | cut -d' ' -f4-)"
