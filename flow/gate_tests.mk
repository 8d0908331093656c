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

# GATED REGISTER GROUPS AGAINST RELEASE 1.3
# Each gated register group of release 3.0's boundary veto, event tracker and result buffer must load
# exactly when release 1.3's enable mux did. Release 3.0's module is synthesized alone and proved
# equal to release 1.3's module and to its own RTL, with every register paired by name and scan_en
# low. Release 1.3's module gets an unused scan_en input, since both sides must have the same ports.
GATED_GROUPS := boundary_veto event_tracker result_buffer
GATED_GROUPS_DIR := $(GATE_TESTS)/gated_groups
GATED_GROUPS_CASE_DIR := $(GATE_TESTS)/gated_groups_cases

# Module $(1) into folder $(2), release 3.0's sources from the folder $(3) that holds their rtl/.
define gated_group
	@mkdir -p $(2) && tclsh scripts/scan_enable_port.tcl $(ECO3_SOURCES)/rtl/ring_finder/$(1).sv $(2)/$(1)_release_1_3.sv
	@$(call module_equivalence,$(2)/$(1),$(1),$(ECO3_SOURCES)/rtl/ring_finder_pkg.sv $(2)/$(1)_release_1_3.sv,$(addprefix $(3)/rtl/,ring_finder_pkg.sv common/clock_gate.sv ring_finder/$(1).sv),clk,scan_en)
endef

gated_group_logs = "$(1) against release 1.3=$(2)/$(1)/earlier.log" "$(1) against its RTL=$(2)/$(1)/own.log"

check-gated-groups: $(ECO3_DESIGN) $(LOW_POWER)/sources.done
	@rm -rf $(GATED_GROUPS_DIR)
	$(call gated_group,boundary_veto,$(GATED_GROUPS_DIR),$(LOW_POWER_SOURCES))
	$(call gated_group,event_tracker,$(GATED_GROUPS_DIR),$(LOW_POWER_SOURCES))
	$(call gated_group,result_buffer,$(GATED_GROUPS_DIR),$(LOW_POWER_SOURCES))
	@tclsh scripts/check_result.tcl gated-groups $(foreach module,$(GATED_GROUPS),$(call gated_group_logs,$(module),$(GATED_GROUPS_DIR)))

# BAD INPUTS
# Release 3.0's sources with the patch $(1) of tests/cases/gated_groups/ applied, which must make
# module $(2) differ from release 1.3.
define gated_group_case
	@mkdir -p $(GATED_GROUPS_CASE_DIR)/$(1) && cp -r $(LOW_POWER_SOURCES)/rtl $(GATED_GROUPS_CASE_DIR)/$(1) \
	  && patch -s -p1 --no-backup-if-mismatch -d $(GATED_GROUPS_CASE_DIR)/$(1) < tests/cases/gated_groups/$(1).patch
	$(call gated_group,$(2),$(GATED_GROUPS_CASE_DIR)/$(1),$(GATED_GROUPS_CASE_DIR)/$(1))
	@if tclsh scripts/check_result.tcl gated-groups $(call gated_group_logs,$(2),$(GATED_GROUPS_CASE_DIR)/$(1)) \
	  > $(GATED_GROUPS_CASE_DIR)/$(1).log; then echo "CHECK test-gated-groups FAIL passed $(1).patch"; exit 1; fi
	@grep -q '^CHECK gated-groups FAIL $(2) against release 1.3: not equivalent' $(GATED_GROUPS_CASE_DIR)/$(1).log \
	  || { cat $(GATED_GROUPS_CASE_DIR)/$(1).log; echo "CHECK test-gated-groups FAIL failed on $(1).patch, but not by a difference"; exit 1; }
	@echo "CHECK test-gated-groups PASS fails on tests/cases/gated_groups/$(1).patch: $$(cut -d' ' -f4- $(GATED_GROUPS_CASE_DIR)/$(1).log)"
endef

# The released set of a gate without its soft reset term, and the late entries loaded on the first
# push only.
test-check-gated-groups: $(ECO3_DESIGN) $(LOW_POWER)/sources.done
	@rm -rf $(GATED_GROUPS_CASE_DIR)
	$(call gated_group_case,released_gate_soft_reset,event_tracker)
	$(call gated_group_case,late_entry_second_push,boundary_veto)
