# SRAM PORT CLOCK EDGES
# The workload on the stage's netlists, with a monitor bound to every SRAM port. Each port's clock
# pin must see exactly its selected cycles and one trailing edge after each run of them. A gate
# whose enable is stuck on changes no function, so the bench alone can't see it. PORT_EDGES_NETLISTS
# may name a release's RTL files instead, which counts the same on the RTL.
PORT_EDGES_DIR = $(CHECK_DIR)/port_edges
PORT_EDGES_NETLISTS ?= $(CHECK_NETLISTS)
PORT_EDGES_BENCH = $(filter-out $(PORT_EDGES_NETLISTS),$(filter %_pkg.sv,$(TOP_RTL))) \
  $(addprefix $(CHECK_TB)/,ring_model.sv ring_stimulus.sv ring_registers.sv ring_finder_tb.sv) \
  $(if $(PORT_EDGES_RESET),$(PORT_EDGES_DIR)/reset_net.sv) scripts/port_edges.sv
PORT_EDGES_PERIOD ?= 12.5
PORT_EDGES_PORTS ?= 12

# With PORT_EDGES_RESET set, each port's clock must also run at every edge with the wrapper's reset
# low, and each port must see PORT_EDGES_RESET_EDGES of them. The workload holds the rst_n pin low
# over seven edges and the synchronizer two more. Counting starts at the first falling edge, so
# eight are counted; a count taken from the pin would be short by two.
PORT_EDGES_RESET ?=
PORT_EDGES_RESET_EDGES ?= 8

# The bench checks that the ring outputs change in the same instant as reg_ring_clk, as sign-off
# runs it on netlists, so the cell models switch without delay here.
PORT_EDGES_DEFINES := FUNCTIONAL UNIT_DELAY=

.PHONY: check-port-edges test-check-port-edges

# The wrapper's reset is found in the RTL or netlist, and a run without it fails.
define port_edges_reset_net
	@tclsh scripts/port_edges_reset.tcl $(PORT_EDGES_DIR)/reset_net.sv $(PORT_EDGES_NETLISTS) > $(PORT_EDGES_DIR)/reset_net.log 2>&1; \
	  status=$$?; echo "exit $$status" >> $(PORT_EDGES_DIR)/reset_net.log; grep -v '^exit ' $(PORT_EDGES_DIR)/reset_net.log; \
	  if [ $$status -ne 0 ]; then tclsh scripts/check_result.tcl port-edges $(CHECK_STAGE)=$(PORT_EDGES_DIR)/reset_net.log; exit 1; fi
endef

check-port-edges:
	@rm -rf $(PORT_EDGES_DIR) && mkdir -p $(PORT_EDGES_DIR)
	$(if $(PORT_EDGES_RESET),$(port_edges_reset_net))
	@$(call sim_file_list,$(PORT_EDGES_DEFINES),$(SIM_LIBRARIES),$(PORT_EDGES_NETLISTS) $(PORT_EDGES_BENCH),$(PORT_EDGES_DIR)/workload.f)
	@$(call check_sim_pinned,$(PORT_EDGES_DIR)/workload.f +test=workload +period_ns=$(PORT_EDGES_PERIOD),ring_finder_tb,$(PORT_EDGES_DIR)/workload.log)
	@tclsh scripts/port_edges.tcl $(PORT_EDGES_DIR)/workload.log $(PORT_EDGES_PORTS) $(if $(PORT_EDGES_RESET),$(PORT_EDGES_RESET_EDGES)) \
	  > $(PORT_EDGES_DIR)/port_edges.log 2>&1; echo "exit $$?" >> $(PORT_EDGES_DIR)/port_edges.log; grep -v '^exit ' $(PORT_EDGES_DIR)/port_edges.log
	@tclsh scripts/check_result.tcl port-edges $(CHECK_STAGE)=$(PORT_EDGES_DIR)/port_edges.log

# BAD INPUTS
# The top's netlist with the enable of one gate tied high, ring bank 1's port 0 unless a release
# names another. With the reset count also the top's netlist with the synchronizer's flops renamed,
# where the reset can't be found, and PORT_EDGES_RESET_CASE_NETLISTS, netlists whose gates stop
# during the reset, where every port must miss exactly its reset edges.
PORT_EDGES_CASE_GATE := u_ring_bank1.u_port0_gate.u_cell
PORT_EDGES_CASE_PORT := u_ring_bank1.u_macro port 0
PORT_EDGES_RESET_CASE_NETLISTS ?=

define port_edges_reset_case
	@sed 's/\\u_core_reset\./\\u_core_sync./g' $(TOP_NETLIST) > $(CASE_DIR)/port-edges-netlist/ring_finder_renamed.v
	$(call expect_failure,port-edges,PORT_EDGES_NETLISTS="$(PARTITION_NETLIST) $(CASE_DIR)/port-edges-netlist/ring_finder_renamed.v",no flop of the core reset synchronizer,a top netlist with u_core_reset renamed)
	@test -n "$(PORT_EDGES_RESET_CASE_NETLISTS)" || { echo "CHECK test-port-edges FAIL no netlists without reset edges given"; exit 1; }
	$(call expect_failure,port-edges,PORT_EDGES_NETLISTS="$(PORT_EDGES_RESET_CASE_NETLISTS)",port 0: the $(PORT_EDGES_RESET_EDGES) reset edges missing,netlists without reset edges ($(PORT_EDGES_RESET_CASE_NETLISTS)))
	@missing=$$(grep -c ' FAIL the $(PORT_EDGES_RESET_EDGES) reset edges missing ' $(CASE_DIR)/port-edges.log); \
	  [ $$missing -eq $(PORT_EDGES_PORTS) ] || { echo "CHECK test-port-edges FAIL $$missing of $(PORT_EDGES_PORTS) ports miss exactly their reset edges"; exit 1; }
endef

test-check-port-edges:
	@rm -rf $(CASE_DIR)/port-edges* && mkdir -p $(CASE_DIR)/port-edges-netlist
	@tclsh tests/cases/port_edges/tie_gate_enable.tcl $(TOP_NETLIST) $(CASE_DIR)/port-edges-netlist/ring_finder.v \
	  $(PORT_EDGES_CASE_GATE) > /dev/null || { echo "CHECK test-port-edges FAIL no bad input made"; exit 1; }
	$(call expect_failure,port-edges,PORT_EDGES_NETLISTS="$(PARTITION_NETLIST) $(CASE_DIR)/port-edges-netlist/ring_finder.v",$(PORT_EDGES_CASE_PORT): [0-9]* clock edges,a top netlist with the enable of $(PORT_EDGES_CASE_GATE) tied high (tests/cases/port_edges/tie_gate_enable.tcl))
	$(if $(PORT_EDGES_RESET),$(port_edges_reset_case))

# RELEASE 3.1
# Release 3.1's gates also run during the core reset. Its bad inputs are its top with bitmap bank 0's
# port 0 gate tied open and release 3.0's final netlists. The tied port is the first of the table,
# so a failure names it even where other ports fail too.
PORT_EDGES_LOW_POWER_ECO1 = PORT_EDGES_RESET=1 PORT_EDGES_CASE_GATE=u_bank0.u_port0_gate.u_cell \
  PORT_EDGES_CASE_PORT="u_bank0.u_macro port 0" \
  PORT_EDGES_RESET_CASE_NETLISTS="$(LOW_POWER_PARTITION)/final.v $(LOW_POWER_TOP)/final.v"
