# RELEASE 1.3
# The ring wait flag, made in metal and vias only on release 1.2's final top from its spare cells.
# The sources are release 1.1's patched copy with release 1.3's patches applied after release
# 1.1's, and the patched RTL is synthesized as the reference for equivalence. The partition is
# release 1.2's.
ECO3 := build/ring_finder_eco3
ECO3_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/ring_finder_eco3_*.patch))
ECO3_SOURCES := $(ECO3)/src
ECO3_DESIGN := $(ECO3)/design.json
ECO3_START := $(ECO2_TOP)/final.odb

.PHONY: eco3 eco3-sources eco3-layout test-eco3

eco3:
	$(MAKE) eco2
	$(MAKE) eco3-sources
	$(MAKE) LEVEL=ring_finder eco3-layout

eco3-sources: $(ECO3_DESIGN)

# PATCHED SOURCES
$(ECO3)/sources.stamp: FORCE
	@$(STAMP) $@ $(ECO3_PATCHES) $(ECO_COPIED) scripts/eco_design.tcl

$(ECO3_DESIGN): $(ECO3)/sources.stamp
	rm -rf $(ECO3_SOURCES) && mkdir -p $(ECO3_SOURCES)
	cp --parents $(ECO_COPIED) $(ECO3_SOURCES)
	for patch in $(ECO3_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(ECO3_SOURCES) < $$patch || exit 1; done
	tclsh scripts/eco_design.tcl $(ECO3_SOURCES) $@

# FAULT CASES
# The ECO stage runs from release 1.2's top once for each fault that ECO3_FAULT puts in, each into
# a folder of its own under CASE_DIR, and must stop with the reason given. The antenna cases take
# a net that passes as failing, so that every mending step runs: the released net must have its
# released wire after the routing round it, and the changed net a diode of the nearest cluster.
ECO3_FAULTS := moved_cell unlisted_spare released_antenna changed_antenna
eco3_fault_input.moved_cell := a released cell moved by one site after routing (ECO3_FAULT=moved_cell)
eco3_fault_input.unlisted_spare := an unlisted spare input taken off its tie (ECO3_FAULT=unlisted_spare)
eco3_fault_input.released_antenna := a rerouted released net taken as failing the antenna rule (ECO3_FAULT=released_antenna)
eco3_fault_input.changed_antenna := a changed net taken as failing the antenna rule (ECO3_FAULT=changed_antenna)
eco3_fault_reason.moved_cell := cells changed
eco3_fault_reason.unlisted_spare := spares left their released state
eco3_fault_reason.released_antenna := released net .* fails the antenna rule with its released wire
eco3_fault_reason.changed_antenna := antenna violations remain after the layer jump and the diodes
eco3_fault_shows.released_antenna := wire equals its released wire after routing: yes
eco3_fault_shows.changed_antenna := joins .* the nearest cluster with an open diode_2

test-eco3:
	@$(MAKE) --no-print-directory LEVEL=ring_finder $(addprefix test-eco3-,$(ECO3_FAULTS))

ifeq ($(LEVEL),ring_finder)

# SYNTHESIS
eco3_rtl = $$(tclsh scripts/design.tcl $(ECO3_DESIGN) files)

$(ECO3)/synth.stamp: $(ECO3_DESIGN) FORCE
	@$(STAMP) $@ $(ECO3_DESIGN) $(eco3_rtl) $(sort $(SDC_INPUTS)) $(SETTINGS) $(SYNTH_SCRIPT) $(MACRO_VIEWS)

$(ECO3)/1_synth.v: $(ECO3)/synth.stamp
	@mkdir -p $(ECO3)/logs
	export RESULTS_DIR=$(ECO3) RTL_FILES="$(eco3_rtl)"; $(call run_synth,$(ECO3)/logs/1_synth.log)
	@$(call check_synth_log,$(ECO3)/logs/1_synth.log)

E3_MODE_TIMING := $(foreach mode,$(mode_timing_modes.ring_finder),$(foreach corner,$(MODE_TIMING_CORNERS),$(ECO3)/reports/mode_timing_$(mode)_$(corner).txt)) \
  $(ECO3)/reports/mode_timing_func_tt.txt

eco3-layout: $(ECO3)/1_synth.v $(ECO3)/final.gds $(ECO3)/ring_finder.png $(ECO3)/ring_finder_eco3.png \
  $(ECO3)/ring_finder_eco3_zoom.png $(ECO3)/reports/eco_timing.txt

# ECO
# Release 1.2's layout and parasitics are read as they stand and never rebuilt here, so they are
# stamped as inputs but are no prerequisites (eco2 builds them).
$(ECO3)/eco.stamp: FORCE
	@mkdir -p $(ECO3)
	@$(STAMP) $@ $(ECO3_START) $(COMMON) tools/tools.mk flow/ring_finder_eco3/eco.tcl flow/common/eco_lib.tcl $(E2_MACRO_VIEWS)

$(ECO3)/8_eco.odb: $(ECO3)/eco.stamp
	$(E2_ENV) export RESULTS_DIR=$(ECO3) ECO_START=$(ECO3_START); \
	  $(call run_pnr,flow/ring_finder_eco3/eco.tcl,$(ECO3)/logs/8_eco.log)
	@grep '^eco:' $(ECO3)/logs/8_eco.log

$(ECO3)/used_spares.txt: $(ECO3)/8_eco.odb

$(ECO3)/final.stamp: $(ECO3)/8_eco.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(FINAL_SCRIPT) $(E2_MACRO_VIEWS)

$(ECO3)/final.odb: $(ECO3)/final.stamp
	$(E2_ENV) export RESULTS_DIR=$(ECO3); $(call run_pnr,$(FINAL_SCRIPT),$(ECO3)/logs/final.log)

# TIMING BEFORE THE LAYOUT IS WRITTEN
$(ECO3)/mode_timing.stamp: $(ECO3)/final.odb FORCE
	@$(STAMP) $@ $< $(COMMON) flow/common/mode_timing.tcl $(E2_MACRO_VIEWS)

$(ECO3)/reports/mode_timing_%.txt: $(ECO3)/mode_timing.stamp
	@mkdir -p $(ECO3)/reports
	$(E2_ENV) export RESULTS_DIR=$(ECO3) MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) SIGNOFF_ROLE=$(corner_role.$(call corner_of,$*)); \
	  $(call run_pnr,flow/common/mode_timing.tcl,$(ECO3)/logs/mode_timing_$*.log)
	grep '^mode-timing' $(ECO3)/logs/mode_timing_$*.log > $@

$(ECO3)/reports/mode_timing.txt: $(E3_MODE_TIMING)
	cat $^ > $@

# LAYOUT
$(ECO3)/gds.stamp: $(ECO3)/final.odb $(ECO3)/reports/mode_timing.txt FORCE
	@$(STAMP) $@ $(ECO3)/final.def $(ECO3)/reports/mode_timing.txt flow/common/gds.py $(E2_GDS_CELL_FILES)

$(ECO3)/final.gds: $(ECO3)/gds.stamp
	export GDS_INPUT_DEF=$(ECO3)/final.def GDS_OUTPUT=$@ GDS_LEF_FILES="$(E2_GDS_LEF_FILES)" \
	  GDS_CELL_FILES="$(E2_GDS_CELL_FILES)" GDS_TECHNOLOGY=$(PLATFORM_DIR)/sky130hd.lyt; \
	  $(call run_gds,flow/common/gds.py,$(ECO3)/logs/gds.log)

$(ECO3)/ring_finder.png: $(ECO3)/final.odb flow/common/picture.tcl
	$(E2_ENV) export PICTURE_DEF=$(ECO3)/final.def PICTURE_PNG=$@; $(call run_picture,flow/common/picture.tcl,$(ECO3)/logs/picture.log)

# The used spares and the new nets marked on a picture of the whole die.
$(ECO3)/ring_finder_eco3.png: $(ECO3)/final.odb $(ECO3)/used_spares.txt flow/common/picture.tcl flow/common/spare_picture.py
	$(E2_ENV) export PICTURE_DEF=$(ECO3)/final.def PICTURE_PNG=$(ECO3)/ring_finder_die.png PICTURE_WHOLE_DIE=1; \
	  $(call run_picture,flow/common/picture.tcl,$(ECO3)/logs/picture_die.log)
	python3 flow/common/spare_picture.py $(ECO3)/final.def $(ECO3)/ring_finder_die.png $@ $(SC_LEF) \
	  --used $(ECO3)/used_spares.txt --released $(ECO3_START:.odb=.def)

# A window of 80 um round the used spares, which takes in the registers that they tap, with the
# new nets and the released nets whose pins or routes changed.
$(ECO3)/ring_finder_eco3_zoom.png: $(ECO3)/final.odb $(ECO3)/used_spares.txt flow/common/picture.tcl flow/common/spare_picture.py
	$(E2_ENV) export PICTURE_DEF=$(ECO3)/final.def PICTURE_PNG=$(ECO3)/ring_finder_window.png PICTURE_CELLS=$(ECO3)/used_spares.txt \
	  PICTURE_MARGIN=80 PICTURE_AREA_FILE=$(ECO3)/ring_finder_window.txt; \
	  $(call run_picture,flow/common/picture.tcl,$(ECO3)/logs/picture_window.log)
	python3 flow/common/spare_picture.py $(ECO3)/final.def $(ECO3)/ring_finder_window.png $@ $(SC_LEF) \
	  --used $(ECO3)/used_spares.txt --released $(ECO3_START:.odb=.def) --area $(ECO3)/ring_finder_window.txt --changed

# TIMING OF THE CHANGE
# One session for each database, mode and corner: release 1.2's as before, the ECO's as after. The
# scan shift mode times the chain link through the flag.
eco3_database.before := $(ECO2_TOP)
eco3_database.after := $(ECO3)
eco3_state = $(firstword $(subst _, ,$(1)))
eco3_mode = $(patsubst $(call eco3_state,$(1))_%,%,$(call mode_of,$(1)))
E3_TIMING := $(foreach state,before after,$(foreach mode,func scan_shift,$(foreach corner,ss ff,$(ECO3)/reports/timing_$(state)_$(mode)_$(corner).txt)))

$(ECO3)/timing.stamp: $(ECO3)/final.odb FORCE
	@$(STAMP) $@ $< $(ECO3)/eco_record.tcl $(ECO3_START) $(foreach corner,ss ff,$(ECO2_TOP)/final_$(corner).spef) \
	  $(COMMON) flow/ring_finder_eco3/timing.tcl $(E2_MACRO_VIEWS)

$(ECO3)/reports/timing_%.txt: $(ECO3)/timing.stamp
	@mkdir -p $(ECO3)/reports
	$(E2_ENV) export RESULTS_DIR=$(ECO3) TIMING_DATABASE=$(eco3_database.$(call eco3_state,$*)) \
	  TIMING_STATE=$(call eco3_state,$*) MODE=$(call eco3_mode,$*) CORNER=$(call corner_of,$*); \
	  $(call run_pnr,flow/ring_finder_eco3/timing.tcl,$(ECO3)/logs/timing_$*.log)
	grep '^eco-timing' $(ECO3)/logs/timing_$*.log > $@

$(ECO3)/reports/eco_timing.txt: $(E3_TIMING)
	cat $^ > $@

# One run of the ECO stage for each fault case
test-eco3-%:
	@rm -rf $(CASE_DIR)/eco3-$* && mkdir -p $(CASE_DIR)/eco3-$*
	@if ($(E2_ENV) export RESULTS_DIR=$(CASE_DIR)/eco3-$* ECO_START=$(ECO3_START) ECO3_FAULT=$*; \
	  $(call run_pnr,flow/ring_finder_eco3/eco.tcl,$(CASE_DIR)/eco3-$*/logs/8_eco.log)) > /dev/null 2>&1; then \
	  echo "CHECK test-eco3 FAIL passed $(eco3_fault_input.$*)"; exit 1; fi
	@log=$(CASE_DIR)/eco3-$*/logs/8_eco.log; \
	  reason=$$(grep -o 'eco: $(eco3_fault_reason.$*).*' $$log | tail -1 | sed 's/^eco: //'); \
	  if [ -z "$$reason" ]; then tail -20 $$log; \
	    echo "CHECK test-eco3 FAIL failed on $(eco3_fault_input.$*), but not with '$(eco3_fault_reason.$*)'"; exit 1; fi; \
	  shows='$(eco3_fault_shows.$*)'; \
	  if [ -n "$$shows" ]; then shown=$$(grep -m1 "^eco: .*$$shows" $$log | sed 's/^eco: //'); \
	    if [ -z "$$shown" ]; then tail -20 $$log; \
	      echo "CHECK test-eco3 FAIL failed on $(eco3_fault_input.$*), but its log lacks '$$shows'"; exit 1; fi; \
	    reason="$$reason, after: $$shown"; fi; \
	  echo "CHECK test-eco3 PASS fails on $(eco3_fault_input.$*): $$reason"

endif
