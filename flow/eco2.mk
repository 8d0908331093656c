# RELEASE 1.2
# Spare-cell clusters added to the released routed layouts by a placement ECO: release 1.0's
# partition and release 1.1's top, which then takes release 1.2's partition. The sources are
# those of the release that each level starts from.
ECO2_PARTITION := build/ring_scorer_eco2
ECO2_TOP := build/ring_finder_eco2
eco2_start.ring_scorer := build/ring_scorer/final.odb
eco2_start.ring_finder := $(ECO_BUILD)/final.odb
eco2_build.ring_scorer := $(ECO2_PARTITION)
eco2_build.ring_finder := $(ECO2_TOP)
mode_timing_modes.ring_scorer := func scan_shift scan_capture
mode_timing_modes.ring_finder := func scan_shift scan_capture mbist
MODE_TIMING_CORNERS := ss ff

.PHONY: eco2 eco2-partition eco2-top eco2-layout

eco2:
	$(MAKE) eco1
	$(MAKE) LEVEL=ring_scorer eco2-layout
	$(MAKE) LEVEL=ring_finder eco2-layout

# The layout's rules use the level's own settings, so they stand only in a make for one level. The
# top's stages take release 1.2's partition views and layout from the environment of each step, so
# that its start, release 1.1's top, is still built from release 1.0's partition.
ifneq ($(filter ring_scorer ring_finder,$(LEVEL)),)
E2 := $(eco2_build.$(LEVEL))
E2_START := $(eco2_start.$(LEVEL))
ifeq ($(LEVEL),ring_finder)
E2_VIEWS := $(ECO2_PARTITION)/abstract
E2_MACRO_VIEWS := $(subst $(PARTITION_VIEWS)/,$(E2_VIEWS)/,$(MACRO_VIEWS))
E2_GDS_CELL_FILES := $(subst $(PARTITION_GDS),$(ECO2_PARTITION)/final.gds,$(GDS_CELL_FILES))
E2_GDS_LEF_FILES := $(subst $(PARTITION_VIEWS)/,$(E2_VIEWS)/,$(GDS_LEF_FILES))
E2_ENV := export PARTITION_VIEWS=$(E2_VIEWS);
else
E2_MACRO_VIEWS := $(MACRO_VIEWS)
E2_GDS_CELL_FILES := $(GDS_CELL_FILES)
E2_GDS_LEF_FILES := $(GDS_LEF_FILES)
E2_ENV :=
endif
E2_MODE_TIMING := $(foreach mode,$(mode_timing_modes.$(LEVEL)),$(foreach corner,$(MODE_TIMING_CORNERS),$(E2)/reports/mode_timing_$(mode)_$(corner).txt)) \
  $(E2)/reports/mode_timing_func_tt.txt

eco2-layout: $(E2)/final.gds $(E2)/$(LEVEL).png $(E2)/$(LEVEL)_spares.png $(if $(filter ring_scorer,$(LEVEL)),$(E2)/abstract/lef.same \
  $(foreach corner,$(ABSTRACT_CORNERS),$(E2)/abstract/$(LEVEL)_$(corner).lib))

# ECO
$(E2)/eco.stamp: $(E2_START) FORCE
	@mkdir -p $(E2)
	@$(STAMP) $@ $(E2_START) $(COMMON) flow/common/spares.tcl flow/common/spare_cells.tcl $(E2_MACRO_VIEWS)

$(E2)/8_eco.odb: $(E2)/eco.stamp
	$(E2_ENV) export RESULTS_DIR=$(E2) ECO_START=$(E2_START); $(call run_pnr,flow/common/spares.tcl,$(E2)/logs/8_eco.log)

$(E2)/final.stamp: $(E2)/8_eco.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(FINAL_SCRIPT) $(E2_MACRO_VIEWS)

$(E2)/final.odb: $(E2)/final.stamp
	$(E2_ENV) export RESULTS_DIR=$(E2); $(call run_pnr,$(FINAL_SCRIPT),$(E2)/logs/final.log)

# TIMING BEFORE THE LAYOUT IS WRITTEN
# Every register of the level in every mode at both corners, each in a session of its own, on the
# extracted routes, and the clock slew at typical. The GDS is written only once all pass.
$(E2)/mode_timing.stamp: $(E2)/final.odb FORCE
	@$(STAMP) $@ $< $(COMMON) flow/common/mode_timing.tcl $(E2_MACRO_VIEWS)

$(E2)/reports/mode_timing_%.txt: $(E2)/mode_timing.stamp
	@mkdir -p $(E2)/reports
	$(E2_ENV) export RESULTS_DIR=$(E2) MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) SIGNOFF_ROLE=$(corner_role.$(call corner_of,$*)); \
	  $(call run_pnr,flow/common/mode_timing.tcl,$(E2)/logs/mode_timing_$*.log)
	grep '^mode-timing' $(E2)/logs/mode_timing_$*.log > $@

mode_of = $(subst _$(call corner_of,$(1)),,$(1))
corner_of = $(lastword $(subst _, ,$(1)))

$(E2)/reports/mode_timing.txt: $(E2_MODE_TIMING)
	cat $^ > $@

# LAYOUT
$(E2)/gds.stamp: $(E2)/final.odb $(E2)/reports/mode_timing.txt FORCE
	@$(STAMP) $@ $(E2)/final.def $(E2)/reports/mode_timing.txt flow/common/gds.py $(E2_GDS_CELL_FILES)

$(E2)/final.gds: $(E2)/gds.stamp
	export GDS_INPUT_DEF=$(E2)/final.def GDS_OUTPUT=$@ GDS_LEF_FILES="$(E2_GDS_LEF_FILES)" \
	  GDS_CELL_FILES="$(E2_GDS_CELL_FILES)" GDS_TECHNOLOGY=$(PLATFORM_DIR)/sky130hd.lyt; \
	  $(call run_gds,flow/common/gds.py,$(E2)/logs/gds.log)

$(E2)/$(LEVEL).png: $(E2)/final.odb flow/common/picture.tcl
	export PICTURE_DEF=$(E2)/final.def PICTURE_PNG=$@; $(call run_picture,flow/common/picture.tcl,$(E2)/logs/picture.log)

# The spare cells marked on a picture of the whole die.
$(E2)/$(LEVEL)_spares.png: $(E2)/final.odb flow/common/picture.tcl flow/common/spare_picture.py
	export PICTURE_DEF=$(E2)/final.def PICTURE_PNG=$(E2)/$(LEVEL)_die.png PICTURE_WHOLE_DIE=1; \
	  $(call run_picture,flow/common/picture.tcl,$(E2)/logs/picture_die.log)
	python3 flow/common/spare_picture.py $(E2)/final.def $(E2)/$(LEVEL)_die.png $@ $(SC_LEF)

# PARTITION VIEWS
# Each corner's timing view in a session of its own. Pins, outline and obstructions are those of
# release 1.0, so the abstract must come out the same as release 1.0's.
$(E2)/abstract.stamp: $(E2)/final.odb FORCE
	@$(STAMP) $@ $< $(COMMON) flow/common/abstract.tcl

$(E2)/abstract/$(LEVEL).lef: $(E2)/abstract/$(LEVEL)_$(SETUP_CORNER).lib

$(E2)/abstract/$(LEVEL)_%.lib: $(E2)/abstract.stamp
	@mkdir -p $(E2)/abstract
	export RESULTS_DIR=$(E2) CORNER=$* ABSTRACT_STAGE=final SDC_FILE=$(VIEW_SDC_FILE); \
	  $(call run_pnr,flow/common/abstract.tcl,$(E2)/logs/abstract_$*.log)

$(E2)/abstract/lef.same: $(E2)/abstract/$(LEVEL).lef build/$(LEVEL)/abstract/$(LEVEL).lef
	cmp $^
	touch $@

endif
