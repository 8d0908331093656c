# HAND-OFF
# Views of the top for chip integration, with the netlists, parasitics and constraints of both levels.
# They are release 1.3's: its top, with release 1.2's partition. HANDOFF_TOP_BUILD and
# HANDOFF_PARTITION_BUILD with another HANDOFF_DIR give an earlier release's: build/ring_finder_eco2
# and build/ring_scorer_eco2 for release 1.2, build/ring_finder_eco1 and build/ring_scorer for
# release 1.1, build/ring_finder and build/ring_scorer for release 1.0. The 100 MHz grade's views
# and those of releases 3.0 and 3.1 have folders of their own (make handoff-grade, make
# handoff-low-power, make handoff-low-power-eco1).
HANDOFF_DIR ?= build/handoff
HANDOFF_TOP_BUILD ?= $(ECO3)
HANDOFF_PARTITION_BUILD ?= $(ECO2_PARTITION)
HANDOFF_PARTITION_VIEWS = $(HANDOFF_PARTITION_BUILD)/abstract
handoff_build.ring_finder = $(HANDOFF_TOP_BUILD)
handoff_build.ring_scorer = $(HANDOFF_PARTITION_BUILD)

# Files are named after the design's modules, and the constraints and flow settings are read from
# the folders of each module's level, which a speed grade names (HANDOFF_TOP_LEVEL and
# HANDOFF_PARTITION_LEVEL).
HANDOFF_TOP_LEVEL ?= ring_finder
HANDOFF_PARTITION_LEVEL ?= ring_scorer
handoff_level.ring_finder = $(HANDOFF_TOP_LEVEL)
handoff_level.ring_scorer = $(HANDOFF_PARTITION_LEVEL)

HANDOFF_CORNERS := ss tt ff
HANDOFF_TOP_MODES := func scan_shift scan_capture mbist
HANDOFF_PARTITION_MODES := func scan_shift scan_capture
corner_name.tt := tt_025C_1v80
corner_role.tt := typical

HANDOFF_FILES := $(HANDOFF_DIR)/ring_finder.gds $(HANDOFF_DIR)/ring_finder.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ring_finder_$(corner).lib) \
  $(HANDOFF_DIR)/ring_finder.v $(HANDOFF_DIR)/ring_scorer.v \
  $(foreach level,ring_finder ring_scorer,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)_$(corner).spef)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_TOP_MODES),$(HANDOFF_DIR)/ring_finder_$(mode)_$(corner).sdc) \
  $(foreach mode,$(HANDOFF_PARTITION_MODES),$(HANDOFF_DIR)/ring_scorer_$(mode)_$(corner).sdc))

# Layouts from release 1.2 on carry spare cells, whose maps go with the views. HANDOFF_MAPS= leaves
# them out for an earlier release. HANDOFF_USED_SPARES lists the top's spares that a metal-only
# change used, which its map marks; it is empty for release 1.2.
HANDOFF_MAPS ?= $(HANDOFF_DIR)/ring_scorer_spares.rst $(HANDOFF_DIR)/ring_finder_spares.rst
HANDOFF_USED_SPARES ?= $(ECO3)/used_spares.txt
handoff_used_spares.ring_finder = $(HANDOFF_USED_SPARES)
handoff_used_spares.ring_scorer =
HANDOFF_FILES += $(HANDOFF_MAPS)

# Each map names the release whose layout it shows, looked up by build folder (none for another).
layout_release.build/ring_finder := 1.0
layout_release.build/ring_scorer := 1.0
layout_release.$(ECO_BUILD) := 1.1
layout_release.$(ECO2_TOP) := 1.2
layout_release.$(ECO2_PARTITION) := 1.2
layout_release.$(ECO3) := 1.3
layout_release.$(GRADE_TOP) := 2.0
layout_release.$(GRADE_PARTITION) := 2.0
layout_release.$(LOW_POWER_TOP) := 3.0
layout_release.$(LOW_POWER_PARTITION) := 3.0
layout_release.$(LOW_POWER_ECO1) := 3.1
HANDOFF_TOP_RELEASE ?= $(layout_release.$(HANDOFF_TOP_BUILD))
HANDOFF_PARTITION_RELEASE ?= $(layout_release.$(HANDOFF_PARTITION_BUILD))
handoff_release.ring_finder = $(HANDOFF_TOP_RELEASE)
handoff_release.ring_scorer = $(HANDOFF_PARTITION_RELEASE)

# A metal-only release's LEF is compared with that of the release it changes, written by the same
# script from that release's database. HANDOFF_LEF_BASE= leaves the comparison out.
HANDOFF_LEF_BASE ?= $(ECO2_TOP)
HANDOFF_LEF_COMPARISON = $(if $(HANDOFF_LEF_BASE),$(HANDOFF_DIR)/ring_finder_lef_changes.txt)
HANDOFF_FILES += $(HANDOFF_LEF_COMPARISON)

# A drop-in for another release (HANDOFF_DROP_IN=1, with that release's top as HANDOFF_LEF_BASE) must
# keep its outline and pins, so the comparison fails on any change to them. Obstructions may differ.
HANDOFF_DROP_IN ?=
HANDOFF_LEF_BASE_LEF ?= $(HANDOFF_DIR)/compare/ring_finder.lef

# A speed grade's partition is its own, so its LEF and timing views go with the top's, and so do the
# pin, chain and BIST tables of both levels. HANDOFF_PARTITION_FILES and HANDOFF_TABLES name them,
# and are empty for the releases.
HANDOFF_PARTITION_FILES ?=
HANDOFF_TABLES ?=
HANDOFF_FILES += $(HANDOFF_PARTITION_FILES) $(HANDOFF_TABLES)

.PHONY: handoff handoff-views check-handoff test-check-handoff test-check-handoff-lef spare-map-docs mask-layer-docs

# Release 1.3's views, then the 100 MHz grade's and those of releases 3.0 and 3.1. Both layouts of
# each are brought up to date first, the partition's before the top's, which merges it. The views
# are made by a make for the partition, where no file of the top has a rule and the partition's
# netlist and parasitics have none either, so handoff-views alone takes the layouts as they stand.
handoff:
	$(MAKE) eco3
	@$(MAKE) --no-print-directory handoff-views
	$(MAKE) grade
	@$(MAKE) --no-print-directory handoff-grade
	$(MAKE) low-power
	@$(MAKE) --no-print-directory handoff-low-power
	$(MAKE) low-power-eco1
	@$(MAKE) --no-print-directory handoff-low-power-eco1

handoff-views:
	@$(MAKE) --no-print-directory LEVEL=ring_scorer $(HANDOFF_FILES)

# LAYOUT AND ABSTRACT
$(HANDOFF_DIR)/ring_finder.gds: $(HANDOFF_TOP_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/ring_finder.lef: $(HANDOFF_TOP_BUILD)/final.odb flow/handoff/lef.tcl
	@mkdir -p $(HANDOFF_DIR)/work
	export LEVEL=$(HANDOFF_TOP_LEVEL) RESULTS_DIR=$(HANDOFF_TOP_BUILD) PARTITION_VIEWS=$(HANDOFF_PARTITION_VIEWS) HANDOFF_ABSTRACT=$(HANDOFF_DIR)/work/ring_finder_abstract.lef \
	  HANDOFF_LEF=$@; $(call run_pnr,flow/handoff/lef.tcl,$(HANDOFF_DIR)/logs/lef.log)

$(HANDOFF_DIR)/compare/ring_finder.lef: $(HANDOFF_LEF_BASE)/final.odb flow/handoff/lef.tcl
	@mkdir -p $(@D)
	export LEVEL=$(HANDOFF_TOP_LEVEL) RESULTS_DIR=$(HANDOFF_LEF_BASE) PARTITION_VIEWS=$(HANDOFF_PARTITION_VIEWS) HANDOFF_ABSTRACT=$(@D)/ring_finder_abstract.lef \
	  HANDOFF_LEF=$@; $(call run_pnr,flow/handoff/lef.tcl,$(HANDOFF_DIR)/logs/lef_base.log)

# The comparison lists every line that differs, or says that the two are the same. For a drop-in
# it first holds outline and pins to the base's and says what else differs.
$(HANDOFF_DIR)/ring_finder_lef_changes.txt: $(HANDOFF_DIR)/compare/ring_finder.lef $(HANDOFF_DIR)/ring_finder.lef \
  $(if $(HANDOFF_DROP_IN),flow/handoff/lef_compare.tcl)
	$(if $(HANDOFF_DROP_IN),@tclsh flow/handoff/lef_compare.tcl $(wordlist 1,2,$^) > $@.compare \
	  || { cat $@.compare; rm -f $@.compare; exit 1; })
	@{ echo "LEF of $(HANDOFF_TOP_BUILD) against $(HANDOFF_LEF_BASE)"; \
	  $(if $(HANDOFF_DROP_IN),grep -v '^RESULT' $@.compare; tail -1 $@.compare | sed 's/^RESULT PASS lef-compare: //';) \
	  if diff $(wordlist 1,2,$^) > $@.diff; then echo "same: no line differs"; else echo "differs: $$(grep -c '^[<>]' $@.diff) lines"; cat $@.diff; fi; } > $@
	@rm -f $@.diff $@.compare
	@$(if $(HANDOFF_DROP_IN),sed '/^same: \|^differs: /q',head -2) $@

# TIMING VIEWS
# One session for each corner, from the constraints without driving cells, with the corner's own
# SRAM derates.
HANDOFF_VIEW_INPUTS := flow/handoff/liberty.tcl flow/common/stage.tcl $(sort flow/ring_finder/settings.tcl \
  flow/$(HANDOFF_TOP_LEVEL)/settings.tcl $(wildcard constraints/ring_finder/*.sdc constraints/$(HANDOFF_TOP_LEVEL)/*.sdc))

$(HANDOFF_DIR)/ring_finder_%.lib: $(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF_TOP_BUILD)/final_%.spef \
  $(HANDOFF_PARTITION_VIEWS)/ring_scorer_%.lib $(HANDOFF_VIEW_INPUTS)
	@mkdir -p $(@D)
	export LEVEL=$(HANDOFF_TOP_LEVEL) RESULTS_DIR=$(HANDOFF_TOP_BUILD) PARTITION_VIEWS=$(HANDOFF_PARTITION_VIEWS) TOP=ring_finder \
	  SDC_FILE=constraints/$(HANDOFF_TOP_LEVEL)/views.sdc \
	  CORNER=$* SIGNOFF_ROLE=$(corner_role.$*) HANDOFF_LIBERTY=$@; \
	  $(call run_pnr,flow/handoff/liberty.tcl,$(HANDOFF_DIR)/logs/liberty_$*.log)

# SPARE-CELL MAPS
# The map's script fails on a spare flop behind a clock gate or on no clock, so no map is written then.
define handoff_map_rule
$(HANDOFF_DIR)/$(1)_spares.rst: $(handoff_build.$(1))/final.odb scripts/spare_map.tcl
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	export CHECK_DESIGN=$$< CHECK_LEVEL=$(1) SPARE_MAP=$$@ CHECK_LIBERTY=$(SETUP_LIB) CHECK_USED_SPARES=$(handoff_used_spares.$(1)) \
	  SPARE_MAP_RELEASE=$(handoff_release.$(1)); \
	  $$(call run_pnr,scripts/spare_map.tcl,$(HANDOFF_DIR)/logs/spares_$(1).log)
endef
$(foreach level,ring_finder ring_scorer,$(eval $(call handoff_map_rule,$(level))))

# PARTITION VIEWS AND TABLES
$(HANDOFF_DIR)/ring_scorer.lef: $(HANDOFF_PARTITION_VIEWS)/ring_scorer.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/ring_scorer_%.lib: $(HANDOFF_PARTITION_VIEWS)/ring_scorer_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The pin, supply feed, scan chain and BIST tables of each level, as the integration notes give them.
# The router's own lines before the first table are left out.
define handoff_table_rule
$(HANDOFF_DIR)/$(1)_tables.rst: $(handoff_build.$(1))/final.odb scripts/integration_tables.tcl
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	export TABLE_DESIGN=$$<; $(PNR) scripts/integration_tables.tcl > $(HANDOFF_DIR)/logs/tables_$(1).out 2> $(HANDOFF_DIR)/logs/tables_$(1).log \
	  || { tail -5 $(HANDOFF_DIR)/logs/tables_$(1).log; exit 1; }
	sed -n '/^\.\. list-table::/,$$$$p' $(HANDOFF_DIR)/logs/tables_$(1).out > $$@
	@grep '^\.\. list-table::' $$@
endef
$(foreach level,ring_finder ring_scorer,$(eval $(call handoff_table_rule,$(level))))

# The integration notes include the maps of the latest release of each level, release 3.1's top and
# release 3.0's partition, made in release 3.1's hand-off folder and copied from there.
SPARE_MAP_DOCS_HANDOFF = $(LOW_POWER_ECO1_HANDOFF)
SPARE_MAP_DOCS_VARIABLES = $(LOW_POWER_ECO1_HANDOFF_VARIABLES)
spare_map_docs = $(addprefix $(SPARE_MAP_DOCS_HANDOFF)/,ring_finder_spares.rst ring_scorer_spares.rst)

spare-map-docs:
	@$(MAKE) --no-print-directory LEVEL=ring_scorer $(SPARE_MAP_DOCS_VARIABLES) $(spare_map_docs)
	mkdir -p doc/spares
	cp $(spare_map_docs) doc/spares/

# The integration notes include the mask-layer comparisons of the metal-only releases as the project
# checks wrote them: release 1.3's top against release 1.2's (1_3) and release 3.1's against release
# 3.0's (3_1). MASK_LAYER_DOCS=3_1 copies one of them alone.
MASK_LAYER_DOCS ?= 1_3 3_1
mask_layer_table.1_3 = $(CHECK_DIR)/mask_layers/mask_layers.rst
mask_layer_table.3_1 = $(LOW_POWER_ECO1_CHECK_DIR)/mask_layers/mask_layers.rst

mask-layer-docs: $(foreach release,$(MASK_LAYER_DOCS),$(mask_layer_table.$(release)))
	mkdir -p doc/masks
	$(foreach release,$(MASK_LAYER_DOCS),cp $(mask_layer_table.$(release)) doc/masks/ring_finder_$(release).rst;)

# NETLISTS AND PARASITICS
$(HANDOFF_DIR)/ring_finder.v: $(HANDOFF_TOP_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/ring_scorer.v: $(HANDOFF_PARTITION_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/ring_finder_%.spef: $(HANDOFF_TOP_BUILD)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/ring_scorer_%.spef: $(HANDOFF_PARTITION_BUILD)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

# CONSTRAINTS
# Each mode's constraints are read on the final netlist at each corner, with that corner's libraries,
# parasitics and SRAM derates, and written out with the port budgets' reference registers resolved
# to the corner's clock arrival. A written file that names a path fails and is deleted.
# $(1) level, $(2) mode, $(3) corner
define handoff_sdc_rule
$(HANDOFF_DIR)/$(1)_$(2)_$(3).sdc: $(handoff_build.$(1))/final.v $(handoff_build.$(1))/final_$(3).spef \
  constraints/$(handoff_level.$(1))/$(2).sdc $(sort $(wildcard constraints/$(1)/*.sdc constraints/$(handoff_level.$(1))/*.sdc)) \
  flow/handoff/sdc.tcl flow/handoff/sdc_paths.tcl
	@mkdir -p $$(@D)
	export LEVEL=$(handoff_level.$(1)) HANDOFF_MODULE=$(1) RESULTS_DIR=$(handoff_build.$(1)) PARTITION_VIEWS=$(HANDOFF_PARTITION_VIEWS) \
	  MODE=$(2) CORNER=$(3) SIGNOFF_ROLE=$$(corner_role.$(3)) HANDOFF_SDC=$$@; \
	  $$(call run_pnr,flow/handoff/sdc.tcl,$(HANDOFF_DIR)/logs/sdc_$(1)_$(2)_$(3).log)
	tclsh flow/handoff/sdc_paths.tcl $$@
endef

$(foreach corner,$(HANDOFF_CORNERS), \
  $(foreach mode,$(HANDOFF_TOP_MODES),$(eval $(call handoff_sdc_rule,ring_finder,$(mode),$(corner)))) \
  $(foreach mode,$(HANDOFF_PARTITION_MODES),$(eval $(call handoff_sdc_rule,ring_scorer,$(mode),$(corner)))))

# READ-BACK CHECK
# The hand-off files in sessions of their own, beside the kit's views and the SRAMs'. The SDC of
# each mode and corner is held to the final netlists with that corner's parasitics, the LEF to the
# floorplan targets, and the view's port timing at each corner to flat timing of both netlists,
# both under the corner's func SDC.
HANDOFF_CHECK_DIR = $(CHECK_DIR)/handoff
HANDOFF_SDC_DIR ?= $(HANDOFF_DIR)
handoff_top_sdc = $(foreach mode,$(HANDOFF_TOP_MODES),ring_finder_$(mode)_$(1))
handoff_partition_sdc = $(foreach mode,$(HANDOFF_PARTITION_MODES),ring_scorer_$(mode)_$(1))
handoff_sdc_names = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_top_sdc,$(corner)) $(call handoff_partition_sdc,$(corner)))
handoff_sdc_files = $(foreach name,$(handoff_sdc_names),$(HANDOFF_SDC_DIR)/$(name).sdc)
handoff_kit_liberty = $(LIB_DIR)/sky130_fd_sc_hd__$(corner_name.$(1)).lib
handoff_spef = $(HANDOFF_DIR)/ring_finder_$(1).spef $(HANDOFF_DIR)/ring_scorer_$(1).spef
handoff_check_logs = current complete $(addprefix sdc_,$(handoff_sdc_names)) sdc_paths lef $(if $(HANDOFF_DROP_IN),lef_compare) \
  $(foreach corner,$(HANDOFF_CORNERS),flat_$(corner) view_$(corner))

# The copies must still equal the final files of both levels, or the check would pass the views of
# an earlier layout, and every file of the hand-off must have been made.
HANDOFF_COPIES ?= $(HANDOFF_TOP_BUILD)/final.gds:$(HANDOFF_DIR)/ring_finder.gds \
  $(foreach level,ring_finder ring_scorer,$(handoff_build.$(level))/final.v:$(HANDOFF_DIR)/$(level).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(handoff_build.$(level))/final_$(corner).spef:$(HANDOFF_DIR)/$(level)_$(corner).spef)) \
  $(foreach file,$(HANDOFF_PARTITION_FILES),$(HANDOFF_PARTITION_VIEWS)/$(notdir $(file)):$(file))

check-handoff:
	@rm -rf $(HANDOFF_CHECK_DIR) && mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; for pair in $(HANDOFF_COPIES); do \
	  if ! cmp -s $${pair%%:*} $${pair#*:}; then echo "RESULT FAIL current: $${pair#*:} is not a copy of $${pair%%:*}"; status=1; fi; \
	done > $(HANDOFF_CHECK_DIR)/current.log; \
	if [ $$status -eq 0 ]; then echo "RESULT PASS current: $(words $(HANDOFF_COPIES)) copies equal the final files"; fi >> $(HANDOFF_CHECK_DIR)/current.log; \
	echo "exit $$status" >> $(HANDOFF_CHECK_DIR)/current.log
	@status=0; for file in $(HANDOFF_FILES); do \
	  if [ ! -s $$file ]; then echo "RESULT FAIL complete: $$file is missing or empty"; status=1; fi; \
	done > $(HANDOFF_CHECK_DIR)/complete.log; \
	if [ $$status -eq 0 ]; then echo "RESULT PASS complete: all $(words $(HANDOFF_FILES)) hand-off files made"; fi >> $(HANDOFF_CHECK_DIR)/complete.log; \
	echo "exit $$status" >> $(HANDOFF_CHECK_DIR)/complete.log
	@export CHECK_NETLISTS="$(HANDOFF_DIR)/ring_finder.v $(HANDOFF_DIR)/ring_scorer.v" CHECK_MACRO_LEFS="$(SRAM_LEFS)"; \
	$(foreach corner,$(HANDOFF_CORNERS), \
	  export CHECK_CORNER=$(corner) CHECK_SPEF="$(call handoff_spef,$(corner))" \
	    CHECK_LIBERTY="$(call handoff_kit_liberty,$(corner)) $(SRAM_LIBERTY)"; \
	  $(foreach mode,$(HANDOFF_TOP_MODES), \
	    CHECK_LEVEL=ring_finder CHECK_MODE=$(mode) CHECK_SDC=$(HANDOFF_SDC_DIR)/ring_finder_$(mode)_$(corner).sdc \
	    $(call check_pnr,scripts/check_handoff_sdc.tcl,$(HANDOFF_CHECK_DIR)/sdc_ring_finder_$(mode)_$(corner).log);))
	@export CHECK_NETLISTS=$(HANDOFF_DIR)/ring_scorer.v CHECK_MACRO_LEFS=; \
	$(foreach corner,$(HANDOFF_CORNERS), \
	  export CHECK_CORNER=$(corner) CHECK_SPEF=$(HANDOFF_DIR)/ring_scorer_$(corner).spef \
	    CHECK_LIBERTY=$(call handoff_kit_liberty,$(corner)); \
	  $(foreach mode,$(HANDOFF_PARTITION_MODES), \
	    CHECK_LEVEL=ring_scorer CHECK_MODE=$(mode) CHECK_SDC=$(HANDOFF_SDC_DIR)/ring_scorer_$(mode)_$(corner).sdc \
	    $(call check_pnr,scripts/check_handoff_sdc.tcl,$(HANDOFF_CHECK_DIR)/sdc_ring_scorer_$(mode)_$(corner).log);))
	@tclsh flow/handoff/sdc_paths.tcl $(handoff_sdc_files) > $(HANDOFF_CHECK_DIR)/sdc_paths.log 2>&1; \
	  echo "exit $$?" >> $(HANDOFF_CHECK_DIR)/sdc_paths.log
	@CHECK_LEVEL=$(HANDOFF_TOP_LEVEL) CHECK_LEF=$(HANDOFF_DIR)/ring_finder.lef $(call check_pnr,scripts/check_handoff_lef.tcl,$(HANDOFF_CHECK_DIR)/lef.log)
	$(if $(HANDOFF_DROP_IN),@tclsh flow/handoff/lef_compare.tcl $(HANDOFF_LEF_BASE_LEF) $(HANDOFF_DIR)/ring_finder.lef \
	  > $(HANDOFF_CHECK_DIR)/lef_compare.log 2>&1; echo "exit $$?" >> $(HANDOFF_CHECK_DIR)/lef_compare.log)
	@export CHECK_WORK=$(HANDOFF_CHECK_DIR) CHECK_LEF=$(HANDOFF_DIR)/ring_finder.lef \
	  CHECK_NETLISTS="$(HANDOFF_DIR)/ring_finder.v $(HANDOFF_DIR)/ring_scorer.v" CHECK_MACRO_LEFS="$(SRAM_LEFS)"; \
	$(foreach corner,$(HANDOFF_CORNERS), \
	  export CHECK_SDC=$(HANDOFF_SDC_DIR)/ring_finder_func_$(corner).sdc; \
	  CHECK_CORNER=$(corner) CHECK_FIGURES=$(HANDOFF_CHECK_DIR)/flat_$(corner).figures \
	  CHECK_SIDE=flat CHECK_SPEF="$(call handoff_spef,$(corner))" CHECK_LIBERTY="$(call handoff_kit_liberty,$(corner)) $(SRAM_LIBERTY)" \
	  $(call check_pnr,scripts/check_handoff_timing.tcl,$(HANDOFF_CHECK_DIR)/flat_$(corner).log); \
	  CHECK_CORNER=$(corner) CHECK_FIGURES=$(HANDOFF_CHECK_DIR)/flat_$(corner).figures \
	  CHECK_SIDE=view CHECK_LIBERTY=$(call handoff_kit_liberty,$(corner)) CHECK_VIEW_LIBERTY=$(HANDOFF_DIR)/ring_finder_$(corner).lib \
	  $(call check_pnr,scripts/check_handoff_timing.tcl,$(HANDOFF_CHECK_DIR)/view_$(corner).log);)
	@tclsh scripts/check_result.tcl handoff $(foreach log,$(handoff_check_logs),$(HANDOFF_CHECK_DIR)/$(log).log)

# The check must fail on the top's func SDC at ss with one port that the design lacks, and for that
# port, and on a partition netlist that differs from its hand-off copy. The path check must fail on
# the project's own budget constraints, which source a file. The check must fail on a hand-off file
# that was never made, and a drop-in's LEF comparison on its LEF with one pin moved.
test-check-handoff: $(if $(HANDOFF_DROP_IN),test-check-handoff-lef)
	@rm -rf $(CASE_DIR)/handoff* && mkdir -p $(CASE_DIR)/handoff-sdc
	@cp $(handoff_sdc_files) $(CASE_DIR)/handoff-sdc
	@cat tests/cases/handoff_unknown_port.sdc >> $(CASE_DIR)/handoff-sdc/ring_finder_func_ss.sdc
	$(call expect_failure,handoff,HANDOFF_SDC_DIR=$(CASE_DIR)/handoff-sdc,not matched.*port hit4_valid not found,tests/cases/handoff_unknown_port.sdc appended to the func SDC at ss)
	@{ echo '// changed after the hand-off'; cat $(HANDOFF_PARTITION_BUILD)/final.v; } > $(CASE_DIR)/handoff-final.v
	$(call expect_failure,handoff,HANDOFF_COPIES=$(CASE_DIR)/handoff-final.v:$(HANDOFF_DIR)/ring_scorer.v,ring_scorer.v is not a copy of,a partition netlist changed after the hand-off)
	$(call expect_failure,handoff,HANDOFF_TABLES="$(HANDOFF_TABLES) $(HANDOFF_DIR)/ring_finder_unmade.rst",complete: .*ring_finder_unmade.rst is missing,a hand-off file that was never made)
	@if tclsh flow/handoff/sdc_paths.tcl constraints/ring_finder/interfaces.sdc > $(CASE_DIR)/handoff-paths.log 2>&1; then \
	  echo "CHECK test-handoff-paths FAIL passed constraints/ring_finder/interfaces.sdc"; exit 1; fi
	@grep -q '^RESULT FAIL .*names /opt/signoff/sdc.tcl' $(CASE_DIR)/handoff-paths.log || { cat $(CASE_DIR)/handoff-paths.log; \
	  echo "CHECK test-handoff-paths FAIL failed on constraints/ring_finder/interfaces.sdc, but not for its path"; exit 1; }
	@echo "CHECK test-handoff-paths PASS fails on constraints/ring_finder/interfaces.sdc: $$(grep '^RESULT FAIL' $(CASE_DIR)/handoff-paths.log | cut -d' ' -f3-)"

test-check-handoff-lef:
	@rm -rf $(CASE_DIR)/handoff-lef* && mkdir -p $(CASE_DIR)/handoff-lef
	@tclsh tests/cases/lef_moved_pin.tcl $(HANDOFF_DIR)/ring_finder.lef $(CASE_DIR)/handoff-lef/ring_finder.lef > $(CASE_DIR)/handoff-lef/moved_pin.log 2>&1 \
	  || { cat $(CASE_DIR)/handoff-lef/moved_pin.log; echo "CHECK test-handoff-lef FAIL no bad input made"; exit 1; }
	$(call expect_failure,handoff,HANDOFF_LEF_BASE_LEF=$(CASE_DIR)/handoff-lef/ring_finder.lef,lef-compare: pin hit0_data.0.: shapes,the base LEF with pin hit0_data[0] moved 3.4 um (tests/cases/lef_moved_pin.tcl))
