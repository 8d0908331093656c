# RELEASE 1.1
# Release 1.0's top, changed by a functional ECO. The RTL and testbench patch in eco/ is applied to
# a copy of the released sources, the patched RTL is synthesized as the reference for equivalence,
# and a script edits release 1.0's final layout. The partition stays as release 1.0 built it.
# The layout targets run with LEVEL=ring_finder, whose settings, constraints and macros they share.
ECO_BUILD := build/ring_finder_eco1
ECO_PATCHES := $(sort $(wildcard eco/ring_finder_eco1_*.patch))
ECO_SOURCES := $(ECO_BUILD)/src
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_START := build/ring_finder/final.odb
ECO_COPIED := design.json $(sort $(shell find rtl tb -type f))

.PHONY: eco1 eco1-sources eco1-layout

eco1:
	$(MAKE) LEVEL=ring_scorer gds abstract
	$(MAKE) LEVEL=ring_finder gds
	$(MAKE) eco1-sources
	$(MAKE) LEVEL=ring_finder eco1-layout

eco1-sources: $(ECO_DESIGN)

eco1-layout: $(if $(filter ring_finder,$(LEVEL)),$(ECO_BUILD)/1_synth.v $(ECO_BUILD)/final.gds $(ECO_BUILD)/ring_finder.png)
	@test "$(LEVEL)" = ring_finder || { echo "eco1-layout: run it with LEVEL=ring_finder"; exit 1; }

# PATCHED SOURCES
# The copy's design description names the patched file wherever the patch changed or added one,
# and the released file elsewhere.
$(ECO_BUILD)/sources.stamp: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_COPIED) scripts/eco_design.tcl

$(ECO_DESIGN): $(ECO_BUILD)/sources.stamp
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp --parents $(ECO_COPIED) $(ECO_SOURCES)
	for patch in $(ECO_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || exit 1; done
	tclsh scripts/eco_design.tcl $(ECO_SOURCES) $@

# The layout's rules use the top's settings, so they stand only in a make for the top, and a make
# for another level takes the ECO's files as they are.
ifeq ($(LEVEL),ring_finder)

# SYNTHESIS
eco_rtl = $$(tclsh scripts/design.tcl $(ECO_DESIGN) files)

$(ECO_BUILD)/synth.stamp: $(ECO_DESIGN) FORCE
	@$(STAMP) $@ $(ECO_DESIGN) $(eco_rtl) $(sort $(SDC_INPUTS)) $(SETTINGS) $(SYNTH_SCRIPT) $(MACRO_VIEWS)

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/synth.stamp
	@mkdir -p $(ECO_BUILD)/logs
	export RESULTS_DIR=$(ECO_BUILD) RTL_FILES="$(eco_rtl)"; $(call run_synth,$(ECO_BUILD)/logs/1_synth.log)
	@$(call check_synth_log,$(ECO_BUILD)/logs/1_synth.log)

# LAYOUT
$(ECO_BUILD)/eco.stamp: $(ECO_START) FORCE
	@$(STAMP) $@ $(ECO_START) $(COMMON) tools/tools.mk flow/ring_finder_eco1/eco.tcl

$(ECO_BUILD)/8_eco.odb: $(ECO_BUILD)/eco.stamp
	export RESULTS_DIR=$(ECO_BUILD) ECO_START=$(ECO_START); \
	  $(call run_pnr,flow/ring_finder_eco1/eco.tcl,$(ECO_BUILD)/logs/8_eco.log)

$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/8_eco.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(FINAL_SCRIPT)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.stamp
	export RESULTS_DIR=$(ECO_BUILD); $(call run_pnr,$(FINAL_SCRIPT),$(ECO_BUILD)/logs/final.log)

$(ECO_BUILD)/gds.stamp: $(ECO_BUILD)/final.odb FORCE
	@$(STAMP) $@ $(ECO_BUILD)/final.def flow/common/gds.py $(GDS_CELL_FILES)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.stamp
	export GDS_INPUT_DEF=$(ECO_BUILD)/final.def GDS_OUTPUT=$@ GDS_LEF_FILES="$(GDS_LEF_FILES)" \
	  GDS_CELL_FILES="$(GDS_CELL_FILES)" GDS_TECHNOLOGY=$(PLATFORM_DIR)/sky130hd.lyt; \
	  $(call run_gds,flow/common/gds.py,$(ECO_BUILD)/logs/gds.log)

$(ECO_BUILD)/ring_finder.png: $(ECO_BUILD)/final.odb flow/common/picture.tcl
	export PICTURE_DEF=$(ECO_BUILD)/final.def PICTURE_PNG=$@; $(call run_picture,flow/common/picture.tcl,$(ECO_BUILD)/logs/picture.log)

endif
