# RELEASE 2.0: THE 100 MHZ SPEED GRADE
# Release 1.3's function with clk at 10.0 ns, as two levels of their own, ring_scorer_100mhz and
# ring_finder_100mhz, which the common flow builds from sources to GDS. Their sources are a copy of
# the released sources with release 1.1's and release 1.3's patches and then the grade's own
# (eco/ring_finder_100mhz_*.patch), applied in that order, so that ring_wait is an ordinary
# register. designs/ring_scorer_100mhz.json and designs/ring_finder_100mhz.json name the copy.
GRADE := build/grade_100mhz
GRADE_SOURCES := $(GRADE)/src
GRADE_PATCHES := $(ECO3_PATCHES) $(sort $(wildcard eco/ring_finder_100mhz_*.patch))
GRADE_LEVELS := ring_scorer_100mhz ring_finder_100mhz

.PHONY: grade grade-sources

grade:
	$(MAKE) LEVEL=ring_scorer_100mhz gds abstract picture
	$(MAKE) LEVEL=ring_finder_100mhz gds picture

grade-sources: $(GRADE)/sources.done

$(GRADE)/sources.stamp: FORCE
	@$(STAMP) $@ $(GRADE_PATCHES) $(ECO_COPIED)

$(GRADE)/sources.done: $(GRADE)/sources.stamp
	rm -rf $(GRADE_SOURCES) && mkdir -p $(GRADE_SOURCES)
	cp --parents $(ECO_COPIED) $(GRADE_SOURCES)
	for patch in $(GRADE_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(GRADE_SOURCES) < $$patch || exit 1; done
	touch $@

# A grade level's synthesis reads the copy, so the copy is made first.
ifneq ($(filter $(GRADE_LEVELS),$(LEVEL)),)
$(B)/synth.stamp: $(GRADE)/sources.done
endif

# PIN TABLE
# The grade's top takes release 1.3's pins from a committed table, written again by this target.
.PHONY: grade-pin-table
grade-pin-table: $(ECO3)/final.def
	tclsh scripts/pin_table.tcl $< flow/ring_finder_100mhz/pins.txt

# CHECKS AND HAND-OFF OF THE GRADE
# The project checks on the grade's final netlists and layouts, with its own constraints, benches
# and hand-off views, and every check but the mask layers, which a metal-only release alone needs.
# The layouts come from make grade, and neither target builds them.
GRADE_TOP := build/ring_finder_100mhz
GRADE_PARTITION := build/ring_scorer_100mhz
GRADE_HANDOFF := build/handoff_100mhz
GRADE_CHECK_DIR := build/checks_grade
GRADE_CASE_DIR := build/cases_grade

# The grade's views, in a folder of their own, with the partition's views and the levels' tables.
# Its top LEF is held to release 1.3's, whose outline and pins it must keep.
# The grade's spare flops join their nets before the clock trees, which the tree builder then sizes
# with them, so the release 1.2 bound of three spare flops a leaf does not apply. The sign-off clock
# slew bound still holds every leaf.
GRADE_HANDOFF_VARIABLES = CHECK_LEAF_LIMIT=0 HANDOFF_DIR=$(GRADE_HANDOFF) HANDOFF_TOP_BUILD=$(GRADE_TOP) \
  HANDOFF_PARTITION_BUILD=$(GRADE_PARTITION) HANDOFF_TOP_LEVEL=ring_finder_100mhz \
  HANDOFF_PARTITION_LEVEL=ring_scorer_100mhz HANDOFF_USED_SPARES= HANDOFF_LEF_BASE=$(ECO3) HANDOFF_DROP_IN=1 \
  HANDOFF_PARTITION_FILES="$(addprefix $(GRADE_HANDOFF)/,ring_scorer.lef ring_scorer_ss.lib ring_scorer_tt.lib ring_scorer_ff.lib)" \
  HANDOFF_TABLES="$(GRADE_HANDOFF)/ring_finder_tables.rst $(GRADE_HANDOFF)/ring_scorer_tables.rst"

GRADE_CHECKS = CHECK_STAGE=final TOP_BUILD=$(GRADE_TOP) PARTITION_BUILD=$(GRADE_PARTITION) \
  TOP_DESIGN=designs/ring_finder_100mhz.json CHECK_TB=$(GRADE_SOURCES)/tb \
  SRAM_MODELS="$(sort $(wildcard $(GRADE_SOURCES)/tb/models/*.v))" CHECK_CONSTRAINTS=constraints/ring_finder_100mhz \
  USED_SPARES= SPARE_MAP_PARTITION_DESIGN=$(GRADE_PARTITION)/final.odb SPARE_MAP_TOP_DESIGN=$(GRADE_TOP)/final.odb \
  FLOORPLAN_PARTITION_LEVEL=ring_scorer_100mhz FLOORPLAN_TOP_LEVEL=ring_finder_100mhz \
  CHECKS="$(filter-out mask-layers,$(CHECKS))" CHECK_DIR=$(GRADE_CHECK_DIR) CASE_DIR=$(GRADE_CASE_DIR) \
  $(GRADE_HANDOFF_VARIABLES)

# The bad inputs of the checks that the grade's variables change, on the grade's files.
GRADE_TESTED_CHECKS := sram-slack test-bypass flat-timing floorplans ring-hop handoff

.PHONY: handoff-grade check-handoff-grade checks-grade test-checks-grade

handoff-grade:
	@$(MAKE) --no-print-directory handoff-views $(GRADE_HANDOFF_VARIABLES)

check-handoff-grade:
	@$(MAKE) --no-print-directory check-handoff $(GRADE_CHECKS)

# The checks read the hand-off views, so these are brought up to date first, and a failure there
# still lets every check run.
checks-grade:
	@status=0; \
	$(MAKE) --no-print-directory handoff-grade || status=1; \
	$(MAKE) --no-print-directory checks $(GRADE_CHECKS) || status=1; \
	exit $$status

test-checks-grade:
	@$(MAKE) --no-print-directory test-checks $(GRADE_CHECKS) CHECKS="$(GRADE_TESTED_CHECKS)"
