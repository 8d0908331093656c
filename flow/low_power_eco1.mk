# RELEASE 3.1: A RESET EDGE FOR THE SRAM PORTS, METAL ONLY
# Release 3.0's top with each SRAM port clock gate also open while the core reset is held, made from
# spare cells in metal and vias on release 3.0's final top. The sources are release 3.0's copy with
# release 3.1's patches (eco/ring_finder_low_power_eco1_*.patch) applied after release 3.0's. The
# partition is release 3.0's.
LOW_POWER_ECO1 := build/ring_finder_low_power_eco1
LOW_POWER_ECO1_SOURCES := build/low_power_eco1/src
LOW_POWER_ECO1_PATCHES := $(LOW_POWER_PATCHES) $(sort $(wildcard eco/ring_finder_low_power_eco1_*.patch))
LOW_POWER_ECO1_DESIGN := designs/ring_finder_low_power_eco1.json

.PHONY: low-power-eco1-sources

low-power-eco1-sources: build/low_power_eco1/sources.done

build/low_power_eco1/sources.stamp: FORCE
	@$(STAMP) $@ $(LOW_POWER_ECO1_PATCHES) $(ECO_COPIED)

build/low_power_eco1/sources.done: build/low_power_eco1/sources.stamp
	rm -rf $(LOW_POWER_ECO1_SOURCES) && mkdir -p $(LOW_POWER_ECO1_SOURCES)
	cp --parents $(ECO_COPIED) $(LOW_POWER_ECO1_SOURCES)
	for patch in $(LOW_POWER_ECO1_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(LOW_POWER_ECO1_SOURCES) < $$patch || exit 1; done
	touch $@

.PHONY: low-power-eco1 low-power-eco1-layout test-low-power-eco1

low-power-eco1:
	$(MAKE) low-power
	$(MAKE) low-power-eco1-sources
	$(MAKE) LEVEL=ring_finder_low_power low-power-eco1-layout

# FAULT CASES
# The ECO stage runs from release 3.0's top once for each fault that ECO_FAULT puts in, each into a
# folder of its own under CASE_DIR, and must stop with the reason given.
LOW_POWER_ECO1_FAULTS := moved_cell unlisted_spare gate_left_open released_antenna changed_antenna
lp_eco1_fault_input.moved_cell := a released cell moved by one site after routing (ECO_FAULT=moved_cell)
lp_eco1_fault_input.unlisted_spare := an unlisted spare input taken off its tie (ECO_FAULT=unlisted_spare)
lp_eco1_fault_input.gate_left_open := a port clock gate left without don't-touch after its cut (ECO_FAULT=gate_left_open)
lp_eco1_fault_input.released_antenna := a rerouted released net taken as failing the antenna rule (ECO_FAULT=released_antenna)
lp_eco1_fault_input.changed_antenna := a changed net taken as failing the antenna rule (ECO_FAULT=changed_antenna)
lp_eco1_fault_reason.moved_cell := cells changed
lp_eco1_fault_reason.unlisted_spare := spares left their released state
lp_eco1_fault_reason.gate_left_open := 1 of [0-9]* don't-touch cells and nets changed by 8_eco
lp_eco1_fault_reason.released_antenna := released net .* fails the antenna rule with its released wire
lp_eco1_fault_reason.changed_antenna := antenna violations remain after the layer jump and the diodes
lp_eco1_fault_log.gate_left_open := protected
lp_eco1_fault_shows.released_antenna := wire equals its released wire after routing: yes
lp_eco1_fault_shows.changed_antenna := joins .* the nearest cluster with an open diode_2

test-low-power-eco1:
	@$(MAKE) --no-print-directory LEVEL=ring_finder_low_power $(addprefix test-low-power-eco1-,$(LOW_POWER_ECO1_FAULTS))

ifeq ($(LEVEL),ring_finder_low_power)
mode_of = $(subst _$(call corner_of,$(1)),,$(1))
corner_of = $(lastword $(subst _, ,$(1)))

# SYNTHESIS
# The patched RTL, synthesized as the reference for equivalence.
low_power_eco1_rtl = $$(tclsh scripts/design.tcl $(LOW_POWER_ECO1_DESIGN) files)

$(LOW_POWER_ECO1)/synth.stamp: build/low_power_eco1/sources.done FORCE
	@mkdir -p $(LOW_POWER_ECO1)
	@$(STAMP) $@ $(LOW_POWER_ECO1_DESIGN) $(low_power_eco1_rtl) $(sort $(SDC_INPUTS)) $(SETTINGS) $(SYNTH_SCRIPT) $(MACRO_VIEWS)

$(LOW_POWER_ECO1)/1_synth.v: $(LOW_POWER_ECO1)/synth.stamp
	@mkdir -p $(LOW_POWER_ECO1)/logs
	export RESULTS_DIR=$(LOW_POWER_ECO1) RTL_FILES="$(low_power_eco1_rtl)"; $(call run_synth,$(LOW_POWER_ECO1)/logs/1_synth.log)
	@$(call check_synth_log,$(LOW_POWER_ECO1)/logs/1_synth.log)

LP_ECO1_MODE_TIMING := $(foreach mode,$(mode_timing_modes.ring_finder),$(foreach corner,$(MODE_TIMING_CORNERS),\
  $(LOW_POWER_ECO1)/reports/mode_timing_$(mode)_$(corner).txt)) $(LOW_POWER_ECO1)/reports/mode_timing_func_tt.txt

low-power-eco1-layout: $(LOW_POWER_ECO1)/1_synth.v $(LOW_POWER_ECO1)/final.gds $(LOW_POWER_ECO1)/ring_finder.png \
  $(LOW_POWER_ECO1)/ring_finder_low_power_eco1.png $(LOW_POWER_ECO1)/reports/eco_timing.txt

# ECO
# Release 3.0's layout and parasitics are read as they stand and never rebuilt here, so they are
# stamped as inputs but are no prerequisites (low-power builds them). The kept cells' record of
# release 3.0's floorplan is checked at every save.
LOW_POWER_ECO1_START := $(LOW_POWER_TOP)/final.odb

$(LOW_POWER_ECO1)/eco.stamp: FORCE
	@mkdir -p $(LOW_POWER_ECO1)
	@$(STAMP) $@ $(LOW_POWER_ECO1_START) $(LOW_POWER_TOP)/protected.txt $(COMMON) tools/tools.mk \
	  flow/ring_finder_low_power_eco1/eco.tcl flow/common/eco_lib.tcl $(MACRO_VIEWS)

$(LOW_POWER_ECO1)/8_eco.odb: $(LOW_POWER_ECO1)/eco.stamp
	cp $(LOW_POWER_TOP)/protected.txt $(LOW_POWER_ECO1)/protected.txt
	export RESULTS_DIR=$(LOW_POWER_ECO1) ECO_START=$(LOW_POWER_ECO1_START); \
	  $(call run_pnr,flow/ring_finder_low_power_eco1/eco.tcl,$(LOW_POWER_ECO1)/logs/8_eco.log)
	@grep '^eco:' $(LOW_POWER_ECO1)/logs/8_eco.log | grep -v '^eco: net ' | cut -c1-400

$(LOW_POWER_ECO1)/used_spares.txt: $(LOW_POWER_ECO1)/8_eco.odb

$(LOW_POWER_ECO1)/final.stamp: $(LOW_POWER_ECO1)/8_eco.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(FINAL_SCRIPT) $(MACRO_VIEWS)

$(LOW_POWER_ECO1)/final.odb: $(LOW_POWER_ECO1)/final.stamp
	export RESULTS_DIR=$(LOW_POWER_ECO1); $(call run_pnr,$(FINAL_SCRIPT),$(LOW_POWER_ECO1)/logs/final.log)

# TIMING BEFORE THE LAYOUT IS WRITTEN
$(LOW_POWER_ECO1)/mode_timing.stamp: $(LOW_POWER_ECO1)/final.odb FORCE
	@$(STAMP) $@ $< $(COMMON) flow/common/mode_timing.tcl $(MACRO_VIEWS)

$(LOW_POWER_ECO1)/reports/mode_timing_%.txt: $(LOW_POWER_ECO1)/mode_timing.stamp
	@mkdir -p $(LOW_POWER_ECO1)/reports
	export RESULTS_DIR=$(LOW_POWER_ECO1) MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) SIGNOFF_ROLE=$(corner_role.$(call corner_of,$*)); \
	  $(call run_pnr,flow/common/mode_timing.tcl,$(LOW_POWER_ECO1)/logs/mode_timing_$*.log)
	grep '^mode-timing' $(LOW_POWER_ECO1)/logs/mode_timing_$*.log > $@

$(LOW_POWER_ECO1)/reports/mode_timing.txt: $(LP_ECO1_MODE_TIMING)
	cat $^ > $@

# LAYOUT
$(LOW_POWER_ECO1)/gds.stamp: $(LOW_POWER_ECO1)/final.odb $(LOW_POWER_ECO1)/reports/mode_timing.txt FORCE
	@$(STAMP) $@ $(LOW_POWER_ECO1)/final.def $(LOW_POWER_ECO1)/reports/mode_timing.txt flow/common/gds.py $(GDS_CELL_FILES)

$(LOW_POWER_ECO1)/final.gds: $(LOW_POWER_ECO1)/gds.stamp
	export GDS_INPUT_DEF=$(LOW_POWER_ECO1)/final.def GDS_OUTPUT=$@ GDS_LEF_FILES="$(GDS_LEF_FILES)" \
	  GDS_CELL_FILES="$(GDS_CELL_FILES)" GDS_TECHNOLOGY=$(PLATFORM_DIR)/sky130hd.lyt; \
	  $(call run_gds,flow/common/gds.py,$(LOW_POWER_ECO1)/logs/gds.log)

$(LOW_POWER_ECO1)/ring_finder.png: $(LOW_POWER_ECO1)/final.odb flow/common/picture.tcl
	export PICTURE_DEF=$(LOW_POWER_ECO1)/final.def PICTURE_PNG=$@; $(call run_picture,flow/common/picture.tcl,$(LOW_POWER_ECO1)/logs/picture.log)

# The used spares and the new nets marked on a picture of the whole die.
$(LOW_POWER_ECO1)/ring_finder_low_power_eco1.png: $(LOW_POWER_ECO1)/final.odb $(LOW_POWER_ECO1)/used_spares.txt \
  flow/common/picture.tcl flow/common/spare_picture.py
	export PICTURE_DEF=$(LOW_POWER_ECO1)/final.def PICTURE_PNG=$(LOW_POWER_ECO1)/ring_finder_die.png PICTURE_WHOLE_DIE=1; \
	  $(call run_picture,flow/common/picture.tcl,$(LOW_POWER_ECO1)/logs/picture_die.log)
	python3 flow/common/spare_picture.py $(LOW_POWER_ECO1)/final.def $(LOW_POWER_ECO1)/ring_finder_die.png $@ $(SC_LEF) \
	  --used $(LOW_POWER_ECO1)/used_spares.txt --released $(LOW_POWER_TOP)/final.def

# TIMING OF THE CHANGE
# One session for each database, mode and corner: release 3.0's as before, the ECO's as after.
lp_eco1_state = $(firstword $(subst _, ,$(1)))
lp_eco1_mode = $(patsubst $(call lp_eco1_state,$(1))_%,%,$(call mode_of,$(1)))
lp_eco1_database.before := $(LOW_POWER_TOP)
lp_eco1_database.after := $(LOW_POWER_ECO1)
LP_ECO1_TIMING := $(foreach state,before after,$(foreach mode,$(mode_timing_modes.ring_finder),$(foreach corner,ss ff,\
  $(LOW_POWER_ECO1)/reports/timing_$(state)_$(mode)_$(corner).txt)))

$(LOW_POWER_ECO1)/timing.stamp: $(LOW_POWER_ECO1)/final.odb FORCE
	@$(STAMP) $@ $< $(LOW_POWER_ECO1)/eco_record.tcl $(LOW_POWER_ECO1_START) $(foreach corner,ss ff,$(LOW_POWER_TOP)/final_$(corner).spef) \
	  $(COMMON) flow/ring_finder_low_power_eco1/timing.tcl $(MACRO_VIEWS)

$(LOW_POWER_ECO1)/reports/timing_%.txt: $(LOW_POWER_ECO1)/timing.stamp
	@mkdir -p $(LOW_POWER_ECO1)/reports
	export RESULTS_DIR=$(LOW_POWER_ECO1) TIMING_DATABASE=$(lp_eco1_database.$(call lp_eco1_state,$*)) \
	  TIMING_STATE=$(call lp_eco1_state,$*) MODE=$(call lp_eco1_mode,$*) CORNER=$(call corner_of,$*); \
	  $(call run_pnr,flow/ring_finder_low_power_eco1/timing.tcl,$(LOW_POWER_ECO1)/logs/timing_$*.log)
	grep '^eco-timing' $(LOW_POWER_ECO1)/logs/timing_$*.log > $@

$(LOW_POWER_ECO1)/reports/eco_timing.txt: $(LP_ECO1_TIMING)
	cat $^ > $@

# One run of the ECO stage for each fault case
test-low-power-eco1-%:
	@rm -rf $(CASE_DIR)/low-power-eco1-$* && mkdir -p $(CASE_DIR)/low-power-eco1-$*
	@cp $(LOW_POWER_TOP)/protected.txt $(CASE_DIR)/low-power-eco1-$*/protected.txt
	@if (export RESULTS_DIR=$(CASE_DIR)/low-power-eco1-$* ECO_START=$(LOW_POWER_ECO1_START) ECO_FAULT=$*; \
	  $(call run_pnr,flow/ring_finder_low_power_eco1/eco.tcl,$(CASE_DIR)/low-power-eco1-$*/logs/8_eco.log)) > /dev/null 2>&1; then \
	  echo "CHECK test-low-power-eco1 FAIL passed $(lp_eco1_fault_input.$*)"; exit 1; fi
	@log=$(CASE_DIR)/low-power-eco1-$*/logs/8_eco.log; tag=$(or $(lp_eco1_fault_log.$*),eco); \
	  reason=$$(grep -o "$$tag: $(lp_eco1_fault_reason.$*).*" $$log | tail -1 | sed "s/^$$tag: //"); \
	  if [ -z "$$reason" ]; then tail -20 $$log; \
	    echo "CHECK test-low-power-eco1 FAIL failed on $(lp_eco1_fault_input.$*), but not with '$(lp_eco1_fault_reason.$*)'"; exit 1; fi; \
	  shows='$(lp_eco1_fault_shows.$*)'; \
	  if [ -n "$$shows" ]; then shown=$$(grep -m1 "^eco: .*$$shows" $$log | sed 's/^eco: //'); \
	    if [ -z "$$shown" ]; then tail -20 $$log; \
	      echo "CHECK test-low-power-eco1 FAIL failed on $(lp_eco1_fault_input.$*), but its log lacks '$$shows'"; exit 1; fi; \
	    reason="$$reason, after: $$shown"; fi; \
	  echo "CHECK test-low-power-eco1 PASS fails on $(lp_eco1_fault_input.$*): $$reason"

endif
