# CHECKS AND HAND-OFF OF RELEASE 3.0
# The project checks on release 3.0's final netlists and layouts, with its own constraints, benches
# and hand-off views, every check but the mask layers, which a metal-only release alone needs, and
# the SRAM port clock edges, which only this release's gates need. The layouts come from
# make low-power, and neither target builds them.
LOW_POWER_TOP := build/ring_finder_low_power
LOW_POWER_PARTITION := build/ring_scorer_low_power
LOW_POWER_HANDOFF := build/handoff_low_power
LOW_POWER_CHECK_DIR := build/checks_low_power
LOW_POWER_CASE_DIR := build/cases_low_power

# Release 3.0's views, in a folder of their own, with the partition's views and the levels' tables.
# Its top LEF is held to release 1.3's, whose outline and pins it must keep. The spare flops join
# their nets before the clock trees, as in the 100 MHz grade, so the tree builder sizes the leaves
# with them and the release 1.2 bound of three spare flops a leaf does not apply.
LOW_POWER_HANDOFF_VARIABLES = CHECK_LEAF_LIMIT=0 HANDOFF_DIR=$(LOW_POWER_HANDOFF) HANDOFF_TOP_BUILD=$(LOW_POWER_TOP) \
  HANDOFF_PARTITION_BUILD=$(LOW_POWER_PARTITION) HANDOFF_TOP_LEVEL=ring_finder_low_power \
  HANDOFF_PARTITION_LEVEL=ring_scorer_low_power HANDOFF_USED_SPARES= HANDOFF_LEF_BASE=$(ECO3) HANDOFF_DROP_IN=1 \
  HANDOFF_PARTITION_FILES="$(addprefix $(LOW_POWER_HANDOFF)/,ring_scorer.lef ring_scorer_ss.lib ring_scorer_tt.lib ring_scorer_ff.lib)" \
  HANDOFF_TABLES="$(LOW_POWER_HANDOFF)/ring_finder_tables.rst $(LOW_POWER_HANDOFF)/ring_scorer_tables.rst"

# Every SRAM clock pin of the top is behind a clock gate, so the floorplan checks also hold each pin
# to its own gate on the placed and final layouts, and the four-state reset check takes the gates'
# enables as control outputs.
LOW_POWER_CHECKS = CHECK_STAGE=final TOP_BUILD=$(LOW_POWER_TOP) PARTITION_BUILD=$(LOW_POWER_PARTITION) \
  TOP_DESIGN=designs/ring_finder_low_power.json CHECK_TB=$(LOW_POWER_SOURCES)/tb \
  SRAM_MODELS="$(sort $(wildcard $(LOW_POWER_SOURCES)/tb/models/*.v))" CHECK_CONSTRAINTS=constraints/ring_finder_low_power \
  USED_SPARES= SPARE_MAP_PARTITION_DESIGN=$(LOW_POWER_PARTITION)/final.odb SPARE_MAP_TOP_DESIGN=$(LOW_POWER_TOP)/final.odb \
  FLOORPLAN_PARTITION_LEVEL=ring_scorer_low_power FLOORPLAN_TOP_LEVEL=ring_finder_low_power FLOORPLAN_GATED_CLOCKS=1 \
  RESET_X_GATES=1 CHECKS="$(filter-out mask-layers,$(CHECKS)) port-edges" \
  CHECK_DIR=$(LOW_POWER_CHECK_DIR) CASE_DIR=$(LOW_POWER_CASE_DIR) $(LOW_POWER_HANDOFF_VARIABLES)

# The bad inputs of the checks that release 3.0's variables change, and of its own, on its files.
LOW_POWER_TESTED_CHECKS := reset-x sram-slack test-bypass flat-timing floorplans ring-hop handoff port-edges

.PHONY: handoff-low-power check-handoff-low-power checks-low-power test-checks-low-power

handoff-low-power:
	@$(MAKE) --no-print-directory handoff-views $(LOW_POWER_HANDOFF_VARIABLES)

check-handoff-low-power:
	@$(MAKE) --no-print-directory check-handoff $(LOW_POWER_CHECKS)

# The checks read the hand-off views, so these are brought up to date first, and a failure there
# still lets every check run.
checks-low-power:
	@status=0; \
	$(MAKE) --no-print-directory handoff-low-power || status=1; \
	$(MAKE) --no-print-directory checks $(LOW_POWER_CHECKS) || status=1; \
	exit $$status

test-checks-low-power:
	@$(MAKE) --no-print-directory test-checks $(LOW_POWER_CHECKS) CHECKS="$(LOW_POWER_TESTED_CHECKS)"
