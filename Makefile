LEVEL ?= ring_scorer
NUM_THREADS ?= 4

# PLATFORM
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
LIB_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
TECH_LEF ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SETUP_LIB ?= $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
SDC_DIR ?= /opt/signoff

# DESIGN
# The top reads design.json and each partition designs/LEVEL.json. Until these exist the
# partition's files are taken from the package, the common modules and its own folder.
DESIGN_JSON ?= $(firstword $(wildcard designs/$(LEVEL).json) design.json)
design_value = $(shell tclsh scripts/design.tcl $(DESIGN_JSON) $(1))
# These follow LEVEL alone, since a make for one level that calls make for the other exports its own.
ifneq ($(wildcard $(DESIGN_JSON)),)
TOP := $(call design_value,top)
RTL_FILES := $(call design_value,files)
CLOCK_PORTS := $(call design_value,clocks)
else
TOP := $(LEVEL)
RTL_FILES := $(wildcard rtl/*_pkg.sv) $(wildcard rtl/common/*.sv) $(wildcard rtl/$(LEVEL)/*.sv)
CLOCK_PORTS := clk reg_ring_clk
endif
SDC_FILE := constraints/$(LEVEL)/flow.sdc
VIEW_SDC_FILE := constraints/$(LEVEL)/views.sdc
SDC_INPUTS ?= $(wildcard $(dir $(SDC_FILE))*.sdc) $(SDC_FILE)

# LEVEL SETTINGS
# A level can add make variables in flow/LEVEL/level.mk: BLACKBOXES, MACRO_VIEWS (the files
# of its macros, so that their changes redo synthesis), SCAN_OUT_PORTS and LEVEL_INPUTS (the
# scripts of another level that its own scripts source, so that their changes redo every stage).
SETTINGS := flow/$(LEVEL)/settings.tcl
BLACKBOXES ?=
LEVEL_INPUTS ?=
MACRO_VIEWS ?=
SCAN_OUT_PORTS ?= scan_out
SCAN_ENABLE_PORT ?= $(shell echo 'source $(SETTINGS); puts $$scan_enable_port' | tclsh)
-include flow/$(LEVEL)/level.mk

# A level's own stage script, where it has one, stands in for the common one.
level_script = $(firstword $(wildcard flow/$(LEVEL)/$(1).tcl) flow/common/$(1).tcl)
PDN_SCRIPT := flow/common/pdn.tcl
SCAN_SCRIPT := $(call level_script,scan_swap)
PLACE_SCRIPT := $(call level_script,place)
STITCH_SCRIPT := $(call level_script,scan_stitch)
CTS_SCRIPT := $(call level_script,cts)
ROUTE_SCRIPT := $(call level_script,route)
ECO_SCRIPT := $(call level_script,eco)
FINAL_SCRIPT := $(call level_script,final)

B := build/$(LEVEL)
STAMP := scripts/stamp.sh
COMMON := flow/common/stage.tcl $(SETTINGS) $(sort $(SDC_INPUTS)) $(LEVEL_INPUTS)
FLOORPLAN_STAGE := 4_scan
LAST_STAGE := 5_2_place
SETUP_CORNER := ss
ABSTRACT_CORNERS := ss tt ff
# The views come from the routed layout. ABSTRACT_STAGE=5_2_place gives early views from placement,
# without the antenna areas of the pins.
ABSTRACT_STAGE ?= final

# GDS
# A level's make settings can add its macros' layouts to MACRO_GDS.
MACRO_GDS ?=
GDS_LEF_FILES = $(TECH_LEF) $(SC_LEF) $(filter %.lef,$(MACRO_VIEWS))
GDS_CELL_FILES = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(MACRO_GDS)

export LEVEL TOP RTL_FILES SDC_FILE SDC_DIR NUM_THREADS PLATFORM_DIR LIB_DIR TECH_LEF SC_LEF
export FLOW_DIR := flow
export RESULTS_DIR := $(B)

comma := ,
space := $(subst ,, )
include tools/tools.mk
.DEFAULT_GOAL := place

.PHONY: synth floorplan pdn scan place cts route eco final gds report abstract picture equivalence path-classes \
  check-flow check-floorplan test-check-floorplan check-floorplan-top test-check-floorplan-top ci-flow clean-level FORCE
.DELETE_ON_ERROR:

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
scan: $(B)/4_scan.odb
place: $(B)/5_2_place.odb
cts: $(B)/6_cts.odb
route: $(B)/7_route.odb
eco: $(B)/8_eco.odb
final: $(B)/final.odb
gds: $(B)/final.gds
report: $(B)/summary.txt
abstract: $(B)/abstract/$(TOP).lef $(foreach corner,$(ABSTRACT_CORNERS),$(B)/abstract/$(TOP)_$(corner).lib)
picture: $(B)/$(LEVEL).png
equivalence: $(B)/equivalence/passed

# STAGES
# Each stage has a stamp that holds the checksums of its inputs and is rewritten only when they
# change, so a stage is redone when the content of its inputs changes, not their dates.
$(B)/synth.stamp: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(sort $(SDC_INPUTS)) $(SETTINGS) $(SYNTH_SCRIPT) $(MACRO_VIEWS)

$(B)/1_synth.v: $(B)/synth.stamp
	@mkdir -p $(B)/logs
	$(call run_synth,$(B)/logs/1_synth.log)
	@$(call check_synth_log,$(B)/logs/1_synth.log)

$(B)/floorplan.stamp: $(B)/1_synth.v FORCE
	@$(STAMP) $@ $< $(COMMON) flow/$(LEVEL)/floorplan.tcl $(wildcard flow/$(LEVEL)/pins.tcl)

$(B)/2_floorplan.odb: $(B)/floorplan.stamp
	$(call run_pnr,flow/$(LEVEL)/floorplan.tcl,$(B)/logs/2_floorplan.log)

$(B)/pdn.stamp: $(B)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(PDN_SCRIPT) $(wildcard flow/$(LEVEL)/pdn.tcl)

$(B)/3_pdn.odb: $(B)/pdn.stamp
	$(call run_pnr,$(PDN_SCRIPT),$(B)/logs/3_pdn.log)

$(B)/scan.stamp: $(B)/3_pdn.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(SCAN_SCRIPT)

$(B)/4_scan.odb: $(B)/scan.stamp
	$(call run_pnr,$(SCAN_SCRIPT),$(B)/logs/4_scan.log)

$(B)/place.stamp: $(B)/4_scan.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(PLACE_SCRIPT) $(STITCH_SCRIPT)

$(B)/5_2_place.odb: $(B)/place.stamp
	$(call run_pnr,$(PLACE_SCRIPT),$(B)/logs/5_place.log)

$(B)/cts.stamp: $(B)/5_2_place.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(CTS_SCRIPT)

$(B)/6_cts.odb: $(B)/cts.stamp
	$(call run_pnr,$(CTS_SCRIPT),$(B)/logs/6_cts.log)

$(B)/route.stamp: $(B)/6_cts.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(ROUTE_SCRIPT) flow/common/antennas.tcl

$(B)/7_route.odb: $(B)/route.stamp
	$(call run_pnr,$(ROUTE_SCRIPT),$(B)/logs/7_route.log)

# The ECO reads the routed layout's extracted parasitics, which a session of their own writes.
$(B)/eco.stamp: $(B)/7_route.odb FORCE
	@$(STAMP) $@ $< $(COMMON) flow/common/extract.tcl $(ECO_SCRIPT) flow/common/antennas.tcl

$(B)/8_eco.odb: $(B)/eco.stamp
	export EXTRACT_STAGE=7_route; $(call run_pnr,flow/common/extract.tcl,$(B)/logs/8_extract.log)
	$(call run_pnr,$(ECO_SCRIPT),$(B)/logs/8_eco.log)

$(B)/final.stamp: $(B)/8_eco.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(FINAL_SCRIPT)

$(B)/final.odb: $(B)/final.stamp
	$(call run_pnr,$(FINAL_SCRIPT),$(B)/logs/final.log)

$(B)/gds.stamp: $(B)/final.odb FORCE
	@$(STAMP) $@ $(B)/final.def flow/common/gds.py $(GDS_CELL_FILES)

$(B)/final.gds: $(B)/gds.stamp
	export GDS_INPUT_DEF=$(B)/final.def GDS_OUTPUT=$@ GDS_LEF_FILES="$(GDS_LEF_FILES)" \
	  GDS_CELL_FILES="$(GDS_CELL_FILES)" GDS_TECHNOLOGY=$(PLATFORM_DIR)/sky130hd.lyt; \
	  $(call run_gds,flow/common/gds.py,$(B)/logs/gds.log)

# REPORTS
$(B)/report.stamp: $(B)/1_synth.v $(B)/$(LAST_STAGE).odb FORCE
	@$(STAMP) $@ $(B)/1_synth.v $(B)/$(LAST_STAGE).odb $(COMMON) flow/common/report.tcl

$(B)/summary.txt: $(B)/report.stamp
	export REPORT_STAGE=1_synth; $(call run_pnr,flow/common/report.tcl,$(B)/logs/report_synth.log)
	export REPORT_STAGE=$(LAST_STAGE); $(call run_pnr,flow/common/report.tcl,$(B)/logs/report_$(LAST_STAGE).log)
	{ cat $(B)/reports/1_synth_summary.txt; echo; cat $(B)/reports/$(LAST_STAGE)_summary.txt; } > $@

# PATH CLASSES
# The worst func path of each class at ss, with both directions of every SRAM at the top, from the
# stage that CLASS_STAGE names.
CLASS_STAGE ?= final
.PHONY: path-classes
path-classes: $(B)/$(CLASS_STAGE).odb
	@mkdir -p $(B)/reports
	export CLASS_STAGE=$(CLASS_STAGE) SDC_FILE=constraints/$(LEVEL)/func.sdc SIGNOFF_ROLE=slow; \
	  $(call run_pnr,scripts/path_classes.tcl,$(B)/logs/path_classes_$(CLASS_STAGE).log)
	@grep '^path-classes' $(B)/logs/path_classes_$(CLASS_STAGE).log | tee $(B)/reports/path_classes_$(CLASS_STAGE).txt

# ABSTRACT
# Each corner's timing view is written in a session of its own, since a session with several
# corners loaded gives every view the slow corner's clock-to-output. The views' constraints have
# no driving cells, which would add the driver's delay to every arc.
$(B)/abstract.stamp: $(B)/$(ABSTRACT_STAGE).odb FORCE
	@$(STAMP) $@ $< $(COMMON) flow/common/abstract.tcl

# The views are named after the design's module, which a speed grade's level shares with its release.
$(B)/abstract/$(TOP).lef: $(B)/abstract/$(TOP)_$(SETUP_CORNER).lib

$(B)/abstract/$(TOP)_%.lib: $(B)/abstract.stamp
	@mkdir -p $(B)/abstract
	export CORNER=$* ABSTRACT_STAGE=$(ABSTRACT_STAGE) SDC_FILE=$(VIEW_SDC_FILE); $(call run_pnr,flow/common/abstract.tcl,$(B)/logs/abstract_$*.log)

# PICTURE
PICTURE_STAGE ?= final
$(B)/$(LEVEL).png: $(B)/$(PICTURE_STAGE).odb flow/common/picture.tcl
	export PICTURE_DEF=$(B)/$(PICTURE_STAGE).def PICTURE_PNG=$@; $(call run_picture,flow/common/picture.tcl,$(B)/logs/picture.log)

# DOCUMENT TABLES
# The placed cells of each level by kind, and the pin, supply, chain and BIST tables of the
# integration notes, from the final databases of release 1.1 (TABLE_BUILDS names each level's).
TABLE_BUILDS ?= ring_scorer:build/ring_scorer ring_finder:$(ECO_BUILD)
.PHONY: cell-kinds integration-tables
cell-kinds:
	@mkdir -p build/tables
	@for pair in $(TABLE_BUILDS); do level=$${pair%%:*}; folder=$${pair#*:}; \
	  CHECK_DESIGN=$$folder/final.odb CHECK_NETLIST=$$folder/1_synth.v CHECK_LIBERTY=$(SETUP_LIB) \
	    $(PNR) scripts/cell_kinds.tcl > build/tables/cell_kinds_$$level.log 2>&1 || { tail -5 build/tables/cell_kinds_$$level.log; exit 1; }; \
	  grep cell-kinds build/tables/cell_kinds_$$level.log; \
	done

integration-tables:
	@mkdir -p build/tables
	@for pair in $(TABLE_BUILDS); do level=$${pair%%:*}; folder=$${pair#*:}; \
	  TABLE_DESIGN=$$folder/final.odb $(PNR) scripts/integration_tables.tcl > build/tables/integration_$$level.rst 2> build/tables/integration_$$level.log \
	    || { tail -5 build/tables/integration_$$level.log; exit 1; }; \
	  echo "build/tables/integration_$$level.rst"; \
	done

# EQUIVALENCE
# The netlist of the last stage against the RTL, guided by the stages that synthesis kept.
$(B)/equivalence.stamp: $(B)/$(LAST_STAGE).odb FORCE
	@$(STAMP) $@ $(B)/$(LAST_STAGE).v $(B)/1_synth.v $(RTL_FILES) $(EQUIV_JOB) scripts/remove_ports.tcl

$(B)/equivalence/passed: $(B)/equivalence.stamp
	$(call run_equivalence,$(B)/equivalence,$(B)/$(LAST_STAGE).v,$(B)/synth_stages)
	touch $@

# CHECKS
check-flow: $(B)/$(LAST_STAGE).odb
	export CHECK_STAGE=$(LAST_STAGE); $(call run_pnr,flow/common/check_flow.tcl,$(B)/logs/check_flow.log)
	@tail -1 $(B)/logs/check_flow.log

check-floorplan: $(B)/$(LAST_STAGE).odb
	export CHECK_DESIGN=$(B)/$(FLOORPLAN_STAGE).odb CHECK_STAGE=floorplan; \
	  $(call run_pnr,scripts/check_floorplan.tcl,$(B)/logs/check_floorplan.log)
	@tail -1 $(B)/logs/check_floorplan.log
	export CHECK_DESIGN=$(B)/$(LAST_STAGE).odb CHECK_STAGE=placed; \
	  $(call run_pnr,scripts/check_floorplan.tcl,$(B)/logs/check_placed.log)
	@tail -1 $(B)/logs/check_placed.log

# The check must fail on a partition with a pin on the west edge, and for that reason.
test-check-floorplan:
	@mkdir -p build/ring_scorer/logs
	@if LEVEL=ring_scorer CHECK_DESIGN=tests/cases/ring_scorer_west_pin.def CHECK_STAGE=placed \
	  $(PNR) scripts/check_floorplan.tcl > build/ring_scorer/logs/test_check_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a pin on the west edge"; exit 1; fi
	@grep -q 'pin row_data\[0\]: on the west edge' build/ring_scorer/logs/test_check_floorplan.log \
	  || { tail -20 build/ring_scorer/logs/test_check_floorplan.log; echo "check_floorplan failed for another reason"; exit 1; }
	@echo "check_floorplan fails on tests/cases/ring_scorer_west_pin.def as it should"

# TOP FLOORPLAN
check-floorplan-top: build/ring_finder/5_2_place.odb
	export CHECK_DESIGN=build/ring_finder/5_2_place.odb; \
	  $(call run_pnr,scripts/check_floorplan_top.tcl,build/ring_finder/logs/check_floorplan_top.log)
	@tail -1 build/ring_finder/logs/check_floorplan_top.log

# The top's check must fail on a floorplan with one bank in the wrong orientation.
test-check-floorplan-top: $(SRAM_VIEWS)
	@mkdir -p build/ring_finder/logs
	@if LEVEL=ring_finder CHECK_DESIGN=tests/cases/ring_finder_bank_rotated.def \
	  $(PNR) scripts/check_floorplan_top.tcl > build/ring_finder/logs/test_check_floorplan_top.log 2>&1; then \
	  echo "check_floorplan_top passed a rotated bank"; exit 1; fi
	@grep -q 'FAIL macro u_bank1.u_macro: orientation R0, planned MX' build/ring_finder/logs/test_check_floorplan_top.log \
	  || { tail -20 build/ring_finder/logs/test_check_floorplan_top.log; echo "check_floorplan_top failed for another reason"; exit 1; }
	@echo "check_floorplan_top fails on tests/cases/ring_finder_bank_rotated.def as it should"

ci-flow: check-flow check-floorplan test-check-floorplan equivalence

clean-level:
	rm -rf $(B)/*.odb $(B)/*.def $(B)/*.v $(B)/*.gds $(B)/*.spef $(B)/*.stamp $(B)/reports $(B)/logs $(B)/abstract $(B)/equivalence $(B)/synth_stages
include scripts/checks.mk
include flow/eco1.mk
include flow/eco2.mk
include flow/eco3.mk
include flow/trial.mk
include flow/grade.mk
include flow/grade_derate.mk
include flow/low_power.mk
include flow/low_power_checks.mk
include flow/low_power_eco1.mk
include flow/low_power_eco1_bench.mk
include flow/low_power_eco1_checks.mk
include flow/low_power_eco1_mutants.mk
include scripts/port_edges.mk
include flow/gate_tests.mk
include flow/leaf_copy.mk
include flow/wrapper_reset.mk
include flow/handoff.mk

# SIGN-OFF
# Every level from its sources to GDS, the partition first, then the ECOs of releases 1.1, 1.2 and
# 1.3, the trial fix on release 1.2's partition, the 100 MHz grade, release 3.0 with release 3.1's
# ECO and the hand-off views, then the sign-off command on the partition and the top of every
# release and of the grade, and the project's own checks on the netlists of release 1.3, the grade
# and releases 3.0 and 3.1, with the mask layers of each metal-only top against its base. Then the
# bad inputs of the flow's own steps: the ECOs of releases 1.3 and 3.1, release 3.0's kept-cell
# check, its gated register groups against release 1.3's, the SRAM port clock-edge check on the
# mutants that the bench lets pass, the leaf copy after the clock trees, the wrapper reset check
# and release 3.1's bench cases, which must fail on release 3.0 and pass on release 3.1.
# Each configuration's run has its own folder. The trial is judged only by the checks that a
# metal-only fix must pass.
# SIGNOFF_FLAGS passes options to the command, such as --record or --release.
SIGNOFF_DIR ?= build/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS := ring_scorer ring_finder ring_finder_eco1 ring_scorer_eco2 ring_finder_eco2 ring_finder_eco3 \
  ring_scorer_100mhz ring_finder_100mhz ring_scorer_low_power ring_finder_low_power ring_finder_low_power_eco1
TRIAL_CHECKS := frozen,antenna,routing,drc
RELEASE_CHECKS = CHECK_STAGE=final TOP_BUILD=$(ECO3) PARTITION_BUILD=$(ECO2_PARTITION) TOP_DESIGN=$(ECO3_DESIGN) \
  CHECK_TB=$(ECO3_SOURCES)/tb USED_SPARES=$(ECO3)/used_spares.txt \
  SPARE_MAP_TOP_DESIGN=$(ECO3)/final.odb MASK_BEFORE_GDS=$(ECO2_TOP)/final.gds MASK_AFTER_GDS=$(ECO3)/final.gds
.PHONY: signoff signoff-trial
signoff:
	$(MAKE) LEVEL=ring_scorer gds abstract picture
	$(MAKE) LEVEL=ring_finder gds picture
	$(MAKE) eco3
	$(MAKE) LEVEL=ring_scorer eco2-trial
	$(MAKE) grade
	$(MAKE) low-power-eco1
	$(MAKE) handoff-views
	@status=0; for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml --out $(SIGNOFF_DIR)/$$config -j $(NUM_THREADS) $(SIGNOFF_FLAGS) \
	    > build/signoff_$$config.log 2>&1 || status=1; \
	  tail -3 build/signoff_$$config.log; \
	done; \
	$(MAKE) --no-print-directory signoff-trial || status=1; \
	$(MAKE) checks $(RELEASE_CHECKS) || status=1; \
	$(MAKE) checks-grade || status=1; \
	$(MAKE) checks-low-power || status=1; \
	$(MAKE) checks-low-power-eco1 || status=1; \
	$(MAKE) test-protected || status=1; \
	$(MAKE) check-gated-groups || status=1; \
	$(MAKE) test-check-gated-groups || status=1; \
	$(MAKE) test-port-edges-mutant || status=1; \
	$(MAKE) test-port-edges-mutants-low-power-eco1 || status=1; \
	$(MAKE) test-eco3 || status=1; \
	$(MAKE) test-low-power-eco1 || status=1; \
	$(MAKE) test-leaf-copy || status=1; \
	$(MAKE) check-wrapper-reset || status=1; \
	$(MAKE) test-check-wrapper-reset || status=1; \
	$(MAKE) bench-low-power-eco1 || status=1; \
	$(MAKE) test-bench-low-power-eco1 || status=1; \
	exit $$status

signoff-trial:
	@signoff run signoff/ring_scorer_trial.toml --only $(TRIAL_CHECKS) --out $(SIGNOFF_DIR)/ring_scorer_trial -j $(NUM_THREADS) \
	  > build/signoff_ring_scorer_trial.log 2>&1; \
	tail -3 build/signoff_ring_scorer_trial.log; \
	grep -q '^SIGNOFF PARTIAL' build/signoff_ring_scorer_trial.log && \
	  test $$(grep -c -E '^PASS +($(subst $(comma),|,$(TRIAL_CHECKS))) ' build/signoff_ring_scorer_trial.log) -eq $(words $(subst $(comma), ,$(TRIAL_CHECKS)))
