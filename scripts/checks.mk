# PROJECT CHECKS
# The checks read the netlists of stage CHECK_STAGE and build nothing, so a missing input fails them.
include tools/checks.mk

CHECK_STAGE ?= 5_2_place
CHECK_DIR ?= build/checks
CHECKS := reset-x scan-shift sram-slack test-bypass flat-timing bist-netlist floorplans handoff ring-hop ring-chain \
  spare-map mask-layers
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: checks test-checks $(addprefix check-,$(CHECKS)) $(addprefix test-check-,$(CHECKS))

checks:
	@failed=0; \
	for check in $(CHECKS); do $(CHECK_MAKE) check-$$check || failed=$$((failed + 1)); done; \
	if [ $$failed -ne 0 ]; then echo "checks: $$failed of $(words $(CHECKS)) checks failed"; exit 1; fi

# INPUTS
# TOP_BUILD, PARTITION_BUILD, TOP_DESIGN, CHECK_TB and CHECK_CONSTRAINTS name the layouts of both
# levels, the top's design description and benches and the folder of its constraints by mode, those
# of release 1.0 unless a make for a later release or a speed grade sets them.
TOP_BUILD ?= build/ring_finder
PARTITION_BUILD ?= build/ring_scorer
TOP_DESIGN ?= design.json
CHECK_TB ?= tb
CHECK_CONSTRAINTS ?= constraints/ring_finder
PARTITION_NETLIST = $(PARTITION_BUILD)/$(CHECK_STAGE).v
TOP_NETLIST = $(TOP_BUILD)/$(CHECK_STAGE).v
CHECK_NETLISTS = $(PARTITION_NETLIST) $(TOP_NETLIST)
TOP_RTL := $(if $(wildcard $(TOP_DESIGN)),$(shell tclsh scripts/design.tcl $(TOP_DESIGN) files))
PARTITION_LIBERTY ?= $(PARTITION_BUILD)/abstract
SRAM_MASTERS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEFS = $(foreach master,$(SRAM_MASTERS),build/ring_finder/macros/$(master).lef)
SRAM_LIBERTY = $(foreach master,$(SRAM_MASTERS),build/ring_finder/macros/$(master)_TT_1p8V_25C.lib)

# USED_SPARES names the list of the top's spare cells that a release's metal changes use, one a
# line with its role after the instance name, and # starting a comment. Empty, as up to release
# 1.2, means that no spare is used.
USED_SPARES ?=

# SIMULATION MODELS
# Flops switch 1 ns after their clock edge. With no delay at all, a flop behind a clock gate or a
# clock buffer, or an SRAM model's input register, could take the value of the same edge.
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_DEFINES := FUNCTIONAL UNIT_DELAY=\#1
SRAM_MODELS ?= $(wildcard tb/models/*.v)
SIM_LIBRARIES = $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODELS)

# CORNERS
corner_name.ss := ss_100C_1v60
corner_role.ss := slow
corner_name.ff := ff_n40C_1v95
corner_role.ff := fast

# RESET
# Control outputs after both resets, on the RTL and on the netlist. The bench's list holds the top's
# ports alone, so a top with SRAM port clock gates (RESET_X_GATES=1) has a monitor bound into the
# bench for the gates' enables, and a run without its report fails.
RESET_X_RTL ?= $(TOP_RTL)
RESET_X_GATES ?=
RESET_X_DIR = $(CHECK_DIR)/reset_x
reset_x_monitor = $(if $(RESET_X_GATES),scripts/reset_x_gates.sv)
reset_x_report = $(if $(RESET_X_GATES),grep -q 'RESULT [A-Z]* .*clock gate enables' $(1) \
  || echo 'RESULT FAIL no report on the clock gate enables' >> $(1))

check-reset-x:
	@rm -rf $(RESET_X_DIR) && mkdir -p $(RESET_X_DIR)
	@$(call sim_file_list,$(SIM_DEFINES),$(SIM_LIBRARIES),$(RESET_X_RTL) $(CHECK_TB)/checks/reset_x_tb.sv $(reset_x_monitor),$(RESET_X_DIR)/rtl.f)
	@$(call sim_file_list,$(SIM_DEFINES) RESET_X_NETLIST,$(SIM_LIBRARIES),$(CHECK_NETLISTS) $(CHECK_TB)/checks/reset_x_tb.sv $(reset_x_monitor),$(RESET_X_DIR)/netlist.f)
	@$(call check_sim,$(RESET_X_DIR)/rtl.f,reset_x_tb,$(RESET_X_DIR)/rtl.log)
	@$(call check_sim,$(RESET_X_DIR)/netlist.f,reset_x_tb,$(RESET_X_DIR)/netlist.log)
	@$(call reset_x_report,$(RESET_X_DIR)/rtl.log)
	@$(call reset_x_report,$(RESET_X_DIR)/netlist.log)
	@tclsh scripts/check_result.tcl reset-x rtl=$(RESET_X_DIR)/rtl.log $(CHECK_STAGE)=$(RESET_X_DIR)/netlist.log

# SCAN SHIFT
# The chains are traced through the netlists first, and the bench's measured lengths must match.
SCAN_NETLISTS ?= $(CHECK_NETLISTS)
SCAN_DIR = $(CHECK_DIR)/scan_shift

check-scan-shift:
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR) && touch $(SCAN_DIR)/chains.f
	@export CHECK_NETLISTS="$(SCAN_NETLISTS)" CHECK_MACRO_LEFS="$(SRAM_LEFS)" CHECK_CHAINS=$(SCAN_DIR)/chains.f \
	  CHECK_USED_SPARES=$(USED_SPARES); \
	  $(call check_pnr,scripts/scan_chains.tcl,$(SCAN_DIR)/chains.log)
	@$(call sim_file_list,$(SIM_DEFINES),$(SIM_LIBRARIES),$(SCAN_NETLISTS) $(CHECK_TB)/checks/scan_shift_tb.sv,$(SCAN_DIR)/shift.f)
	@$(call check_sim,$(SCAN_DIR)/shift.f -f $(SCAN_DIR)/chains.f,scan_shift_tb,$(SCAN_DIR)/shift.log)
	@tclsh scripts/check_result.tcl scan-shift connections=$(SCAN_DIR)/chains.log shift=$(SCAN_DIR)/shift.log

# SRAM SLACK
# Functional setup slack at every SRAM pin of the top, at the slow corner, into the input pins and
# out of the dout pins, with the worst path of each direction for every macro. Parasitics are the
# stage's SPEF where it has one, else placement estimates.
SRAM_SLACK_DESIGN ?= $(TOP_BUILD)/$(CHECK_STAGE).odb
SRAM_SLACK_SDC ?= $(CHECK_CONSTRAINTS)/func.sdc
SRAM_SLACK_SPEF ?= $(firstword $(wildcard $(TOP_BUILD)/$(CHECK_STAGE).spef $(TOP_BUILD)/$(CHECK_STAGE)_ss.spef))
SRAM_SLACK_DIR = $(CHECK_DIR)/sram_slack

check-sram-slack:
	@rm -rf $(SRAM_SLACK_DIR) && mkdir -p $(SRAM_SLACK_DIR)
	@export CHECK_DESIGN=$(SRAM_SLACK_DESIGN) CHECK_SDC=$(SRAM_SLACK_SDC) CHECK_SPEF="$(SRAM_SLACK_SPEF)" \
	  CHECK_LIBERTY="$(LIB_DIR)/sky130_fd_sc_hd__$(corner_name.ss).lib $(SRAM_LIBERTY) $(PARTITION_LIBERTY)/ring_scorer_ss.lib" \
	  SIGNOFF_MODE=func SIGNOFF_CORNER=$(corner_name.ss) SIGNOFF_ROLE=$(corner_role.ss); \
	  $(call check_pnr,scripts/sram_slack.tcl,$(SRAM_SLACK_DIR)/sram_slack.log)
	@tclsh scripts/check_result.tcl sram-slack $(SRAM_SLACK_DIR)/sram_slack.log

# TEST-MODE BYPASS
# In scan capture the read-capture flops load the registered write data, so no path leaves an SRAM.
BYPASS_SDC ?= $(CHECK_CONSTRAINTS)/scan_capture.sdc
BYPASS_DIR = $(CHECK_DIR)/test_bypass

check-test-bypass:
	@rm -rf $(BYPASS_DIR) && mkdir -p $(BYPASS_DIR)
	@export CHECK_DESIGN=$(TOP_BUILD)/$(CHECK_STAGE).odb CHECK_SDC=$(BYPASS_SDC) \
	  CHECK_LIBERTY="$(LIB_DIR)/sky130_fd_sc_hd__$(corner_name.ss).lib $(SRAM_LIBERTY) $(PARTITION_LIBERTY)/ring_scorer_ss.lib" \
	  SIGNOFF_MODE=scan_capture SIGNOFF_CORNER=$(corner_name.ss) SIGNOFF_ROLE=$(corner_role.ss); \
	  $(call check_pnr,scripts/test_bypass.tcl,$(BYPASS_DIR)/test_bypass.log)
	@tclsh scripts/check_result.tcl test-bypass $(BYPASS_DIR)/test_bypass.log

# FLAT TIMING
# Both levels' netlists linked as one design, in every mode at both corners.
FLAT_NETLISTS ?= $(CHECK_NETLISTS)
FLAT_MODES := func scan_shift scan_capture mbist
FLAT_CORNERS := ss ff
spef_of = $(firstword $(wildcard $(1)/$(CHECK_STAGE).spef) \
  $(if $(wildcard $(1)/$(CHECK_STAGE)_ss.spef),$(1)/$(CHECK_STAGE)_@CORNER@.spef))
FLAT_SPEF_TOP ?= $(call spef_of,$(TOP_BUILD))
FLAT_SPEF_PARTITION ?= $(call spef_of,$(PARTITION_BUILD))
FLAT_DIR = $(CHECK_DIR)/flat_timing
flat_runs = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

check-flat-timing:
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	@export CHECK_NETLISTS="$(FLAT_NETLISTS)" CHECK_MACRO_LEFS="$(SRAM_LEFS)" \
	  CHECK_SPEF_TOP="$(FLAT_SPEF_TOP)" CHECK_SPEF_PARTITION="$(FLAT_SPEF_PARTITION)"; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  SIGNOFF_MODE=$(mode) SIGNOFF_CORNER=$(corner_name.$(corner)) SIGNOFF_ROLE=$(corner_role.$(corner)) \
	  CHECK_CORNER=$(corner) CHECK_SDC=$(or $(FLAT_SDC_$(mode)),$(CHECK_CONSTRAINTS)/$(mode).sdc) \
	  CHECK_LIBERTY="$(LIB_DIR)/sky130_fd_sc_hd__$(corner_name.$(corner)).lib $(SRAM_LIBERTY)" \
	  $(call check_pnr,scripts/flat_timing.tcl,$(FLAT_DIR)/$(mode)_$(corner).log);))
	@tclsh scripts/check_result.tcl flat-timing $(foreach run,$(flat_runs),$(FLAT_DIR)/$(run).log)

# BIST
# March C- over the register ring on the top's netlist, clean and with one macro's fault injected.
BIST_DIR = $(CHECK_DIR)/bist_netlist

check-bist-netlist:
	@rm -rf $(BIST_DIR) && mkdir -p $(BIST_DIR)
	@$(call sim_file_list,$(SIM_DEFINES),$(SIM_LIBRARIES),$(CHECK_NETLISTS) $(CHECK_TB)/checks/bist_tb.sv,$(BIST_DIR)/bist.f)
	@$(call check_sim,$(BIST_DIR)/bist.f +inject_macro=2,bist_tb,$(BIST_DIR)/bist.log)
	@tclsh scripts/check_result.tcl bist-netlist $(BIST_DIR)/bist.log

# FLOORPLANS
# Chains, utilization, keep-out, pin sides and channels, by the flow's own floorplan checks on the
# partition's floorplan and placement and on the top's placement. FLOORPLAN_PARTITION_LEVEL and
# FLOORPLAN_TOP_LEVEL name the levels whose settings, targets and layouts are checked. The scripts
# are run here, not through the levels' own check targets, which would first bring the layouts up
# to date.
FLOORPLAN_PARTITION_LEVEL ?= ring_scorer
FLOORPLAN_TOP_LEVEL ?= ring_finder
FLOORPLAN_PARTITION_BUILD ?= build/$(FLOORPLAN_PARTITION_LEVEL)
FLOORPLAN_TOP_BUILD ?= build/$(FLOORPLAN_TOP_LEVEL)
FLOORPLAN_DIR = $(CHECK_DIR)/floorplans

# A top whose SRAM clocks are gated (FLOORPLAN_GATED_CLOCKS=1) is also checked on its final layout,
# where every SRAM clock pin must still be driven by its own gate after the clock trees.
FLOORPLAN_GATED_CLOCKS ?=
FLOORPLAN_TOP_STAGES = $(LAST_STAGE) $(if $(FLOORPLAN_GATED_CLOCKS),final)
floorplan_results = sed -n -e 's/^check_floorplan[_a-z]*: \(.*passes .*\)$$/RESULT PASS \1/p' \
  -e 's/^FAIL \(.*\)$$/RESULT FAIL \1/p' -e 's/^check_floorplan[_a-z]*: \(.*failures .*\)$$/RESULT FAIL \1/p' $(1)

# $(1) log to write, $(2) runs' outputs
floorplan_log = { $(call floorplan_results,$(2)); cat $(2); \
  status=0; for run in $(2); do tail -1 $$run | grep -qx 'exit 0' || status=1; done; echo "exit $$status"; } > $(1)

check-floorplans:
	@rm -rf $(FLOORPLAN_DIR) && mkdir -p $(FLOORPLAN_DIR)
	@export LEVEL=$(FLOORPLAN_PARTITION_LEVEL); \
	CHECK_DESIGN=$(FLOORPLAN_PARTITION_BUILD)/$(FLOORPLAN_STAGE).odb CHECK_STAGE=floorplan \
	  $(call check_pnr,scripts/check_floorplan.tcl,$(FLOORPLAN_DIR)/ring_scorer_floorplan.out); \
	CHECK_DESIGN=$(FLOORPLAN_PARTITION_BUILD)/$(LAST_STAGE).odb CHECK_STAGE=placed \
	  $(call check_pnr,scripts/check_floorplan.tcl,$(FLOORPLAN_DIR)/ring_scorer_placed.out)
	@export CHECK_LEVEL=$(FLOORPLAN_TOP_LEVEL) CHECK_GATED_CLOCKS=$(FLOORPLAN_GATED_CLOCKS); \
	$(foreach stage,$(FLOORPLAN_TOP_STAGES),CHECK_DESIGN=$(FLOORPLAN_TOP_BUILD)/$(stage).odb CHECK_TOP_STAGE=$(stage) \
	  $(call check_pnr,scripts/check_floorplan_top.tcl,$(FLOORPLAN_DIR)/ring_finder_$(stage).out);)
	@$(call floorplan_log,$(FLOORPLAN_DIR)/ring_scorer.log,$(FLOORPLAN_DIR)/ring_scorer_floorplan.out $(FLOORPLAN_DIR)/ring_scorer_placed.out)
	@$(call floorplan_log,$(FLOORPLAN_DIR)/ring_finder.log,$(foreach stage,$(FLOORPLAN_TOP_STAGES),$(FLOORPLAN_DIR)/ring_finder_$(stage).out))
	@status=0; \
	tclsh scripts/check_result.tcl floorplan $(FLOORPLAN_DIR)/ring_scorer.log || status=1; \
	tclsh scripts/check_result.tcl floorplan-top $(FLOORPLAN_DIR)/ring_finder.log || status=1; \
	exit $$status

# REGISTER RING HOP
# Core A's ring output to core B's ring input, as two instances of the top's Liberty view on one
# reg_ring_clk, with setup and hold at both corners. The views are those of the hand-off folder
# (HANDOFF_DIR), or others that the make variables name.
RING_HOP_SS_LIBERTY ?= $(HANDOFF_DIR)/ring_finder_ss.lib
RING_HOP_FF_LIBERTY ?= $(HANDOFF_DIR)/ring_finder_ff.lib
RING_HOP_LEF ?= $(HANDOFF_DIR)/ring_finder.lef
RING_HOP_DIR = $(CHECK_DIR)/ring_hop

# The hop wire is allowed 5.0 ns and 0.02 pF on late paths, and nothing on early ones. Both ring
# pin groups lie near the middle of the 2.61 mm south edge, so two cores placed side by side need
# a route of at most about 3 mm, and 3 mm of met3 repeated by a buf_4 every 0.5 mm takes 4.1 ns
# at ss. The load is 100 um of met3 up to the first repeater beside core A's pins.
RING_HOP_WIRE_DELAY ?= 5.0
RING_HOP_WIRE_LOAD ?= 0.02

check-ring-hop:
	@rm -rf $(RING_HOP_DIR) && mkdir -p $(RING_HOP_DIR)
	@export CHECK_WORK=$(RING_HOP_DIR) CHECK_LEF=$(RING_HOP_LEF) \
	  CHECK_WIRE_DELAY=$(RING_HOP_WIRE_DELAY) CHECK_WIRE_LOAD=$(RING_HOP_WIRE_LOAD); \
	CHECK_CORNER=ss CHECK_VIEW_LIBERTY=$(RING_HOP_SS_LIBERTY) CHECK_LIBERTY=$(LIB_DIR)/sky130_fd_sc_hd__$(corner_name.ss).lib \
	  $(call check_pnr,scripts/check_ring_hop.tcl,$(RING_HOP_DIR)/ss.log); \
	CHECK_CORNER=ff CHECK_VIEW_LIBERTY=$(RING_HOP_FF_LIBERTY) CHECK_LIBERTY=$(LIB_DIR)/sky130_fd_sc_hd__$(corner_name.ff).lib \
	  $(call check_pnr,scripts/check_ring_hop.tcl,$(RING_HOP_DIR)/ff.log)
	@tclsh scripts/check_result.tcl ring-hop $(RING_HOP_DIR)/ss.log $(RING_HOP_DIR)/ff.log

# TWO CORES ON ONE RING
# Two instances of the top chained on one register ring, both from the RTL and both from the
# netlists, with every frame checked against the bench's model of the ring. The bench comes with
# release 1.1's sources.
RING_CHAIN_RTL ?= $(TOP_RTL)
RING_CHAIN_DIR = $(CHECK_DIR)/ring_chain

check-ring-chain:
	@rm -rf $(RING_CHAIN_DIR) && mkdir -p $(RING_CHAIN_DIR)
	@$(call sim_file_list,$(SIM_DEFINES),$(SIM_LIBRARIES),$(RING_CHAIN_RTL) $(CHECK_TB)/checks/ring_chain_tb.sv,$(RING_CHAIN_DIR)/rtl.f)
	@$(call sim_file_list,$(SIM_DEFINES),$(SIM_LIBRARIES),$(CHECK_NETLISTS) $(CHECK_TB)/checks/ring_chain_tb.sv,$(RING_CHAIN_DIR)/netlist.f)
	@$(call check_sim,$(RING_CHAIN_DIR)/rtl.f,ring_chain_tb,$(RING_CHAIN_DIR)/rtl.log)
	@$(call check_sim,$(RING_CHAIN_DIR)/netlist.f,ring_chain_tb,$(RING_CHAIN_DIR)/netlist.log)
	@tclsh scripts/check_result.tcl ring-chain rtl=$(RING_CHAIN_DIR)/rtl.log $(CHECK_STAGE)=$(RING_CHAIN_DIR)/netlist.log

# SPARE CELLS
# Each level's map of spare-cell clusters, from release 1.2's final layouts. The used-spare list
# is the top's, since the partitions are release 1.2's in every later release.
SPARE_MAP_PARTITION_DESIGN ?= build/ring_scorer_eco2/final.odb
SPARE_MAP_TOP_DESIGN ?= build/ring_finder_eco2/final.odb
SPARE_MAP_LEVELS ?= ring_scorer ring_finder
spare_map_design.ring_scorer = $(SPARE_MAP_PARTITION_DESIGN)
spare_map_design.ring_finder = $(SPARE_MAP_TOP_DESIGN)
spare_map_used.ring_finder = $(USED_SPARES)
SPARE_MAP_DIR = $(CHECK_DIR)/spare_map

check-spare-map:
	@rm -rf $(SPARE_MAP_DIR) && mkdir -p $(SPARE_MAP_DIR)
	@$(foreach level,$(SPARE_MAP_LEVELS), \
	  CHECK_DESIGN=$(spare_map_design.$(level)) CHECK_LEVEL=$(level) SPARE_MAP=$(SPARE_MAP_DIR)/$(level).rst \
	  CHECK_USED_SPARES=$(spare_map_used.$(level)) CHECK_LIBERTY=$(SETUP_LIB) \
	  $(call check_pnr,scripts/spare_map.tcl,$(SPARE_MAP_DIR)/$(level).log);)
	@tclsh scripts/check_result.tcl spare-map $(foreach level,$(SPARE_MAP_LEVELS),$(level)=$(SPARE_MAP_DIR)/$(level).log)

# MASK LAYERS
# Two GDS files of one top, compared layer by layer. Only the mcon, met1 to met5 and via to via4
# masks may differ, which a metal-only release must show against the release it starts from. Both
# files are named by the release's make, and the check fails without them.
MASK_BEFORE_GDS ?=
MASK_AFTER_GDS ?=
MASK_DIR = $(CHECK_DIR)/mask_layers

check-mask-layers:
	@rm -rf $(MASK_DIR) && mkdir -p $(MASK_DIR)
	@export MASK_BEFORE_GDS=$(MASK_BEFORE_GDS) MASK_AFTER_GDS=$(MASK_AFTER_GDS) MASK_TABLE=$(MASK_DIR)/mask_layers.rst \
	  MASK_THREADS=$(NUM_THREADS); \
	  $(call check_gds,scripts/mask_layers.py,$(MASK_DIR)/mask_layers.log)
	@tclsh scripts/check_result.tcl mask-layers $(MASK_DIR)/mask_layers.log

# BAD INPUTS
# Each check runs once more on its bad input and must fail with the reason given. The bad netlists
# and copies are made under CASE_DIR from the stage's netlists.
CASE_DIR = $(CHECK_DIR)/cases

# $(1) check, $(2) make variables that give the bad input, $(3) text of the expected failure,
# $(4) the bad input in words
define expect_failure
	@if $(CHECK_MAKE) check-$(1) CHECK_DIR=$(CASE_DIR)/$(1) $(2) > $(CASE_DIR)/$(1).log 2>&1; then \
	  echo "CHECK test-$(1) FAIL passed $(4)"; exit 1; fi
	@grep -q '^CHECK $(1) FAIL .*$(3)' $(CASE_DIR)/$(1).log || { cat $(CASE_DIR)/$(1).log; \
	  echo "CHECK test-$(1) FAIL failed on $(4), but not with '$(3)'"; exit 1; }
	@echo "CHECK test-$(1) PASS fails on $(4): $$(grep '^CHECK $(1) FAIL' $(CASE_DIR)/$(1).log | cut -d' ' -f4-)"
endef

test-checks:
	@failed=0; \
	for check in $(CHECKS); do $(CHECK_MAKE) test-check-$$check || failed=$$((failed + 1)); done; \
	if [ $$failed -ne 0 ]; then echo "test-checks: $$failed of $(words $(CHECKS)) bad inputs not caught"; exit 1; fi

# The patches are made against the released sources, so a later release's copy is patched in the
# folder that holds its rtl/. With RESET_X_GATES the monitor must also fail on RTL whose trailing
# select register of a ring bank's port 1 has no reset and loads only while its gate is open.
# $(1) patch, $(2) folder of the copy
reset_x_patched = mkdir -p $(2) && cp --parents $(TOP_RTL) $(2) && first=$(firstword $(TOP_RTL)) && \
  patch -s -d $(2)/$${first%%rtl/*} -p1 < $(1)

test-check-reset-x:
	@rm -rf $(CASE_DIR)/reset-x*
	@$(call reset_x_patched,tests/cases/reset_x_ring_valid.patch,$(CASE_DIR)/reset-x/rtl)
	$(call expect_failure,reset-x,RESET_X_RTL="$(addprefix $(CASE_DIR)/reset-x/rtl/,$(TOP_RTL))",unknown after reset: ring_valid,tests/cases/reset_x_ring_valid.patch)
	$(if $(RESET_X_GATES),$(reset_x_gate_case))

define reset_x_gate_case
	@$(call reset_x_patched,tests/cases/reset_x_gate_enable.patch,$(CASE_DIR)/reset-x/gates_rtl)
	$(call expect_failure,reset-x,RESET_X_RTL="$(addprefix $(CASE_DIR)/reset-x/gates_rtl/,$(TOP_RTL))",clock gate enables unknown after reset: u_ring_bank0.u_port1_gate,tests/cases/reset_x_gate_enable.patch)
endef

# A spare flop of release 1.2's top, on no used-spare list, is stitched into a chain in front of
# the top's first scan flop with a reset.
SCAN_CASE_SPARE := spare_3_4_flop0

test-check-scan-shift:
	@rm -rf $(CASE_DIR)/scan-shift* && mkdir -p $(CASE_DIR)/scan-shift
	@tclsh scripts/netlist_fault.tcl cut-scan $(TOP_NETLIST) $(CASE_DIR)/scan-shift/ring_finder.v 500 > /dev/null
	$(call expect_failure,scan-shift,SCAN_NETLISTS="$(PARTITION_NETLIST) $(CASE_DIR)/scan-shift/ring_finder.v",stops after,a top netlist with one chain cut (scripts/netlist_fault.tcl cut-scan))
	@tclsh scripts/netlist_fault.tcl stitch-spare $(ECO2_TOP)/final.v $(CASE_DIR)/scan-shift/ring_finder_spare.v 0 $(SCAN_CASE_SPARE) > /dev/null
	$(call expect_failure,scan-shift,CHECK_STAGE=final TOP_BUILD=$(ECO2_TOP) PARTITION_BUILD=$(ECO2_PARTITION) \
	  CHECK_TB=$(ECO_SOURCES)/tb USED_SPARES= SCAN_NETLISTS="$(ECO2_PARTITION)/final.v $(CASE_DIR)/scan-shift/ring_finder_spare.v",spare flop $(SCAN_CASE_SPARE) is on chain,release 1.2's top netlist with an unlisted spare flop on a chain (scripts/netlist_fault.tcl stitch-spare))

# A clock too fast for the macros, then each direction alone: SRAM reads too slow for the flops
# behind the dout pins, and a bound on the paths into the macros that none meets.
test-check-sram-slack:
	@rm -rf $(CASE_DIR)/sram-slack* && mkdir -p $(CASE_DIR)
	$(call expect_failure,sram-slack,SRAM_SLACK_SDC=tests/cases/sram_slack_fast_clock.sdc,pin classes under 0.5 ns,tests/cases/sram_slack_fast_clock.sdc)
	$(call expect_failure,sram-slack,SRAM_SLACK_SDC=tests/cases/sram_slack_slow_read.sdc,pin classes under 0.5 ns .0 into the macros,tests/cases/sram_slack_slow_read.sdc)
	$(call expect_failure,sram-slack,SRAM_SLACK_SDC=tests/cases/sram_slack_write_bound.sdc,pin classes under 0.5 ns .[1-9][0-9]* into the macros. 0 out,tests/cases/sram_slack_write_bound.sdc)

# The functional constraints leave test mode low, so the SRAM read paths are timed there.
test-check-test-bypass:
	@rm -rf $(CASE_DIR)/test-bypass* && mkdir -p $(CASE_DIR)
	$(call expect_failure,test-bypass,BYPASS_SDC=$(CHECK_CONSTRAINTS)/func.sdc,timed paths leave the SRAM outputs,$(CHECK_CONSTRAINTS)/func.sdc)

test-check-flat-timing: test-check-flat-timing-clear
	@rm -rf $(CASE_DIR)/flat-timing && mkdir -p $(CASE_DIR)/flat-timing
	@tclsh scripts/netlist_fault.tcl open-pin $(TOP_NETLIST) $(CASE_DIR)/flat-timing/ring_finder.v u_scorer1 row_valid > /dev/null
	$(call expect_failure,flat-timing,FLAT_NETLISTS="$(PARTITION_NETLIST) $(CASE_DIR)/flat-timing/ring_finder.v",without a driver,a top netlist with u_scorer1/row_valid open (scripts/netlist_fault.tcl open-pin))

# The ring output clear of release 1.1 must be found untimed under functional constraints that set
# test mode, which takes the output register's reset round its flop.
test-check-flat-timing-clear:
	@rm -rf $(CASE_DIR)/flat-timing-clear* && mkdir -p $(CASE_DIR)
	$(call expect_failure,flat-timing,CHECK_STAGE=final TOP_BUILD=$(ECO_BUILD) FLAT_MODES=func FLAT_CORNERS=ss \
	  FLAT_SDC_func=tests/cases/flat_timing_test_mode.sdc,ring output clear reaches 0 of 33,release 1.1 timed under tests/cases/flat_timing_test_mode.sdc)

# The patch is made against the released models, so a later release's copy is patched in the folder
# that holds its tb/.
test-check-bist-netlist:
	@rm -rf $(CASE_DIR)/bist-netlist* && mkdir -p $(CASE_DIR)/bist-netlist/models
	@cp --parents $(SRAM_MODELS) $(CASE_DIR)/bist-netlist/models
	@first=$(firstword $(SRAM_MODELS)); patch -s -d $(CASE_DIR)/bist-netlist/models/$${first%%tb/models/*} -p1 < tests/cases/bist_stuck_bit.patch
	$(call expect_failure,bist-netlist,SRAM_MODELS="$(addprefix $(CASE_DIR)/bist-netlist/models/,$(SRAM_MODELS))",clean run reports failing macros,tests/cases/bist_stuck_bit.patch)

# The partition's check must fail on a placed partition with a pin on the west edge and on a
# floorplan with cells added past the utilization tolerance, and the top's check on a floorplan with
# one bank in the wrong orientation, each for that reason and with the settings of the levels that
# check-floorplans checks. A DEF of the top is read with the partition's views of PARTITION_BUILD.
FLOORPLAN_CASE_DIR = $(CASE_DIR)/floorplans

# $(1) case, $(2) environment and script, $(3) text of the expected failure, $(4) the bad input in words
define expect_floorplan_failure
	@if $(2) > $(FLOORPLAN_CASE_DIR)/$(1).log 2>&1; then echo "CHECK test-$(1) FAIL passed $(4)"; exit 1; fi
	@grep -q '$(3)' $(FLOORPLAN_CASE_DIR)/$(1).log || { tail -20 $(FLOORPLAN_CASE_DIR)/$(1).log; \
	  echo "CHECK test-$(1) FAIL failed on $(4), but not with '$(3)'"; exit 1; }
	@echo "CHECK test-$(1) PASS fails on $(4): $$(grep -m 1 '$(3)' $(FLOORPLAN_CASE_DIR)/$(1).log)"
endef

test-check-floorplans:
	@rm -rf $(FLOORPLAN_CASE_DIR) && mkdir -p $(FLOORPLAN_CASE_DIR)
	$(call expect_floorplan_failure,floorplan,LEVEL=$(FLOORPLAN_PARTITION_LEVEL) CHECK_DESIGN=tests/cases/ring_scorer_west_pin.def \
	  CHECK_STAGE=placed $(PNR) scripts/check_floorplan.tcl,FAIL pin row_data\[0\]: on the west edge,tests/cases/ring_scorer_west_pin.def)
	@CASE_DESIGN=$(FLOORPLAN_PARTITION_BUILD)/$(FLOORPLAN_STAGE).odb CASE_OUTPUT=$(FLOORPLAN_CASE_DIR)/extra_cells.odb CASE_SHARE=0.06 \
	  $(PNR) tests/cases/floorplan_extra_cells.tcl > $(FLOORPLAN_CASE_DIR)/extra_cells.log 2>&1 \
	  || { tail -5 $(FLOORPLAN_CASE_DIR)/extra_cells.log; echo "CHECK test-floorplan-utilization FAIL no bad input made"; exit 1; }
	$(call expect_floorplan_failure,floorplan-utilization,LEVEL=$(FLOORPLAN_PARTITION_LEVEL) CHECK_DESIGN=$(FLOORPLAN_CASE_DIR)/extra_cells.odb \
	  CHECK_STAGE=floorplan $(PNR) scripts/check_floorplan.tcl,FAIL utilization .* +- 3 points,the partition's floorplan with cells of 6% of its core added (tests/cases/floorplan_extra_cells.tcl))
	$(call expect_floorplan_failure,floorplan-top,CHECK_LEVEL=$(FLOORPLAN_TOP_LEVEL) PARTITION_VIEWS=$(PARTITION_LIBERTY) \
	  CHECK_DESIGN=tests/cases/ring_finder_bank_rotated.def $(PNR) scripts/check_floorplan_top.tcl,FAIL macro u_bank1.u_macro: orientation R0$(comma) planned MX,tests/cases/ring_finder_bank_rotated.def)
	$(if $(FLOORPLAN_GATED_CLOCKS),$(floorplan_gate_case))

# With gated SRAM clocks, the top's check must also fail on its final layout with one SRAM clock pin
# wired past its gate, onto the net of the gate's clock input.
FLOORPLAN_CASE_SRAM := u_ring_bank0.u_macro
FLOORPLAN_CASE_PIN := clk1

define floorplan_gate_case
	@CASE_DESIGN=$(FLOORPLAN_TOP_BUILD)/final.odb CASE_OUTPUT=$(FLOORPLAN_CASE_DIR)/gate_bypass.odb \
	  CASE_SRAM=$(FLOORPLAN_CASE_SRAM) CASE_PIN=$(FLOORPLAN_CASE_PIN) \
	  $(PNR) tests/cases/floorplan_gate_bypass.tcl > $(FLOORPLAN_CASE_DIR)/gate_bypass.log 2>&1 \
	  || { tail -5 $(FLOORPLAN_CASE_DIR)/gate_bypass.log; echo "CHECK test-floorplan-gates FAIL no bad input made"; exit 1; }
	$(call expect_floorplan_failure,floorplan-gates,CHECK_LEVEL=$(FLOORPLAN_TOP_LEVEL) CHECK_GATED_CLOCKS=1 \
	  CHECK_DESIGN=$(FLOORPLAN_CASE_DIR)/gate_bypass.odb $(PNR) scripts/check_floorplan_top.tcl,FAIL SRAM clock pin $(FLOORPLAN_CASE_SRAM)/$(FLOORPLAN_CASE_PIN): driven by .* not a clock gate,the final top with $(FLOORPLAN_CASE_SRAM)/$(FLOORPLAN_CASE_PIN) wired past its gate (tests/cases/floorplan_gate_bypass.tcl))
endef

# Release 1.0's top answers a frame for its node whatever the core field, so a second core answers
# again every frame that the first one answered.
test-check-ring-chain:
	@rm -rf $(CASE_DIR)/ring-chain* && mkdir -p $(CASE_DIR)
	$(call expect_failure,ring-chain,CHECK_STAGE=final TOP_BUILD=$(ECO_BUILD) CHECK_TB=$(ECO_SOURCES)/tb \
	  RING_CHAIN_RTL="$$(tclsh scripts/design.tcl design.json files)",so core B answers it again,release 1.0's RTL (design.json))

# The hop must fail with a wire allowance of a whole ring period, and on a fast view whose last data
# input is checked against clk, which leaves that endpoint unconstrained.
test-check-ring-hop:
	@rm -rf $(CASE_DIR)/ring-hop* && mkdir -p $(CASE_DIR)/ring-hop-view
	$(call expect_failure,ring-hop,RING_HOP_WIRE_DELAY=50,ss: negative setup slack,a hop wire allowance of 50 ns)
	@sed '/pin("reg_ring_in_data\[31\]")/,/^    }/s/related_pin : "reg_ring_clk"/related_pin : "clk"/' \
	  $(RING_HOP_FF_LIBERTY) > $(CASE_DIR)/ring-hop-view/ring_finder_ff.lib
	@if cmp -s $(RING_HOP_FF_LIBERTY) $(CASE_DIR)/ring-hop-view/ring_finder_ff.lib; then \
	  echo "CHECK test-ring-hop FAIL reg_ring_in_data[31] not found in $(RING_HOP_FF_LIBERTY)"; exit 1; fi
	$(call expect_failure,ring-hop,RING_HOP_FF_LIBERTY=$(CASE_DIR)/ring-hop-view/ring_finder_ff.lib,ff: 32 of 33 hop endpoints timed,a fast view with reg_ring_in_data[31] checked against clk)

# One spare flop of the partition is clocked from the leaf net of a register behind a clock gate.
test-check-spare-map:
	@rm -rf $(CASE_DIR)/spare-map* && mkdir -p $(CASE_DIR)/spare-map
	@CASE_DESIGN=$(SPARE_MAP_PARTITION_DESIGN) CASE_OUTPUT=$(CASE_DIR)/spare-map/ring_scorer.odb CHECK_LIBERTY=$(SETUP_LIB) \
	  $(PNR) tests/cases/spare_gated_clock.tcl > $(CASE_DIR)/spare-map/gated_clock.log 2>&1 \
	  || { tail -5 $(CASE_DIR)/spare-map/gated_clock.log; echo "CHECK test-spare-map FAIL no bad input made"; exit 1; }
	$(call expect_failure,spare-map,SPARE_MAP_LEVELS=ring_scorer SPARE_MAP_PARTITION_DESIGN=$(CASE_DIR)/spare-map/ring_scorer.odb,is gated from clk by,a partition database with a spare flop behind a clock gate (tests/cases/spare_gated_clock.tcl))
	@CASE_DESIGN=$(SPARE_MAP_PARTITION_DESIGN) CASE_OUTPUT=$(CASE_DIR)/spare-map/ring_scorer_off_tie.odb CHECK_LIBERTY=$(SETUP_LIB) \
	  $(PNR) tests/cases/spare_off_tie.tcl > $(CASE_DIR)/spare-map/off_tie.log 2>&1 \
	  || { tail -5 $(CASE_DIR)/spare-map/off_tie.log; echo "CHECK test-spare-map FAIL no bad input made"; exit 1; }
	$(call expect_failure,spare-map,SPARE_MAP_LEVELS=ring_scorer SPARE_MAP_PARTITION_DESIGN=$(CASE_DIR)/spare-map/ring_scorer_off_tie.odb,is on .*not on spare_,a partition database with an unlisted spare input off its tie (tests/cases/spare_off_tie.tcl))
	$(if $(SPARE_MAP_USED_CASES),$(spare_map_used_case))

# With SPARE_MAP_USED_CASES set, the top's check must also fail on its used-spare list without its
# first cell, and with SPARE_MAP_CASE_UNUSED, a spare that the metal changes left alone, added.
SPARE_MAP_USED_CASES ?=
SPARE_MAP_CASE_UNUSED ?=
spare_map_case_dropped = $(shell sed -n '/^spare_/{s/ .*//;p;q}' $(USED_SPARES))

define spare_map_used_case
	@test -n "$(spare_map_case_dropped)" -a -n "$(SPARE_MAP_CASE_UNUSED)" \
	  || { echo "CHECK test-spare-map FAIL no used spare listed or no unused spare named"; exit 1; }
	@sed '0,/^spare_/{/^spare_/d}' $(USED_SPARES) > $(CASE_DIR)/spare-map/used_short.txt
	$(call expect_failure,spare-map,SPARE_MAP_LEVELS=ring_finder USED_SPARES=$(CASE_DIR)/spare-map/used_short.txt,ring_finder: $(spare_map_case_dropped)/[A-Z0-9_]* is on ,$(USED_SPARES) without $(spare_map_case_dropped))
	@{ cat $(USED_SPARES); echo '$(SPARE_MAP_CASE_UNUSED) listed but left on its tie'; } > $(CASE_DIR)/spare-map/used_extra.txt
	$(call expect_failure,spare-map,SPARE_MAP_LEVELS=ring_finder USED_SPARES=$(CASE_DIR)/spare-map/used_extra.txt,ring_finder: $(SPARE_MAP_CASE_UNUSED) is listed as used,$(USED_SPARES) with the unused $(SPARE_MAP_CASE_UNUSED) added)
endef

# The check must fail with no file named, and on release 1.2's top against a copy with one logic
# cell moved.
test-check-mask-layers:
	@rm -rf $(CASE_DIR)/mask-layers* && mkdir -p $(CASE_DIR)/mask-layers
	$(call expect_failure,mask-layers,MASK_BEFORE_GDS= MASK_AFTER_GDS=,MASK_BEFORE_GDS is not set,no GDS named)
	@export CASE_GDS=$(ECO2_TOP)/final.gds CASE_OUTPUT=$(CASE_DIR)/mask-layers/ring_finder.gds; \
	  $(call check_gds,tests/cases/gds_moved_cell.py,$(CASE_DIR)/mask-layers/moved_cell.log)
	@grep -q '^exit 0$$' $(CASE_DIR)/mask-layers/moved_cell.log \
	  || { tail -5 $(CASE_DIR)/mask-layers/moved_cell.log; echo "CHECK test-mask-layers FAIL no bad input made"; exit 1; }
	$(call expect_failure,mask-layers,MASK_BEFORE_GDS=$(ECO2_TOP)/final.gds MASK_AFTER_GDS=$(CASE_DIR)/mask-layers/ring_finder.gds,base layers differ,release 1.2's top GDS with one logic cell moved 5 um (tests/cases/gds_moved_cell.py))
