# SRAM PORT CLOCK EDGES
# The workload on the stage's netlists, with a monitor bound to every SRAM port. Each port's clock
# pin must see exactly its selected cycles and one trailing edge after each run of them. A gate
# whose enable is stuck on changes no function, so the bench alone can't see it. PORT_EDGES_NETLISTS
# may name a release's RTL files instead, which counts the same on the RTL.
PORT_EDGES_DIR = $(CHECK_DIR)/port_edges
PORT_EDGES_NETLISTS ?= $(CHECK_NETLISTS)
PORT_EDGES_BENCH = $(filter-out $(PORT_EDGES_NETLISTS),$(filter %_pkg.sv,$(TOP_RTL))) \
  $(addprefix $(CHECK_TB)/,ring_model.sv ring_stimulus.sv ring_registers.sv ring_finder_tb.sv) scripts/port_edges.sv
PORT_EDGES_PERIOD ?= 12.5
PORT_EDGES_PORTS ?= 12

# The bench checks that the ring outputs change in the same instant as reg_ring_clk, as sign-off
# runs it on netlists, so the cell models switch without delay here.
PORT_EDGES_DEFINES := FUNCTIONAL UNIT_DELAY=

.PHONY: check-port-edges test-check-port-edges

check-port-edges:
	@rm -rf $(PORT_EDGES_DIR) && mkdir -p $(PORT_EDGES_DIR)
	@$(call sim_file_list,$(PORT_EDGES_DEFINES),$(SIM_LIBRARIES),$(PORT_EDGES_NETLISTS) $(PORT_EDGES_BENCH),$(PORT_EDGES_DIR)/workload.f)
	@$(call check_sim_pinned,$(PORT_EDGES_DIR)/workload.f +test=workload +period_ns=$(PORT_EDGES_PERIOD),ring_finder_tb,$(PORT_EDGES_DIR)/workload.log)
	@tclsh scripts/port_edges.tcl $(PORT_EDGES_DIR)/workload.log $(PORT_EDGES_PORTS) > $(PORT_EDGES_DIR)/port_edges.log 2>&1; \
	  echo "exit $$?" >> $(PORT_EDGES_DIR)/port_edges.log; grep -v '^exit ' $(PORT_EDGES_DIR)/port_edges.log
	@tclsh scripts/check_result.tcl port-edges $(CHECK_STAGE)=$(PORT_EDGES_DIR)/port_edges.log

# BAD INPUT
# The top's netlist with the enable of ring bank 1's port 0 gate tied high.
PORT_EDGES_CASE_GATE := u_ring_bank1.u_port0_gate.u_cell
PORT_EDGES_CASE_PORT := u_ring_bank1.u_macro port 0

test-check-port-edges:
	@rm -rf $(CASE_DIR)/port-edges* && mkdir -p $(CASE_DIR)/port-edges-netlist
	@tclsh tests/cases/port_edges/tie_gate_enable.tcl $(TOP_NETLIST) $(CASE_DIR)/port-edges-netlist/ring_finder.v \
	  $(PORT_EDGES_CASE_GATE) > /dev/null || { echo "CHECK test-port-edges FAIL no bad input made"; exit 1; }
	$(call expect_failure,port-edges,PORT_EDGES_NETLISTS="$(PARTITION_NETLIST) $(CASE_DIR)/port-edges-netlist/ring_finder.v",$(PORT_EDGES_CASE_PORT): [0-9]* clock edges,a top netlist with the enable of $(PORT_EDGES_CASE_GATE) tied high (tests/cases/port_edges/tie_gate_enable.tcl))
