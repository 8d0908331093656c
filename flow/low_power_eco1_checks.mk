# CHECKS AND HAND-OFF OF RELEASE 3.1
# The project checks on release 3.1's ECO netlist and layout with release 3.0's partition, every
# check with the mask layers against release 3.0's top and the SRAM port clock edges with the reset
# term. The layouts come from make low-power-eco1, and neither target builds them.
LOW_POWER_ECO1_HANDOFF := build/handoff_low_power_eco1
LOW_POWER_ECO1_CHECK_DIR := build/checks_low_power_eco1
LOW_POWER_ECO1_CASE_DIR := build/cases_low_power_eco1

# Release 3.1's views, in a folder of their own, with release 3.0's partition views. Its top LEF is
# held to release 3.0's, whose outline and pins it must keep.
LOW_POWER_ECO1_HANDOFF_VARIABLES = CHECK_LEAF_LIMIT=0 HANDOFF_DIR=$(LOW_POWER_ECO1_HANDOFF) \
  HANDOFF_TOP_BUILD=$(LOW_POWER_ECO1) HANDOFF_PARTITION_BUILD=$(LOW_POWER_PARTITION) HANDOFF_TOP_LEVEL=ring_finder_low_power \
  HANDOFF_PARTITION_LEVEL=ring_scorer_low_power HANDOFF_USED_SPARES=$(LOW_POWER_ECO1)/used_spares.txt \
  HANDOFF_LEF_BASE=$(LOW_POWER_TOP) HANDOFF_DROP_IN=1 \
  HANDOFF_PARTITION_FILES="$(addprefix $(LOW_POWER_ECO1_HANDOFF)/,ring_scorer.lef ring_scorer_ss.lib ring_scorer_tt.lib ring_scorer_ff.lib)" \
  HANDOFF_TABLES="$(LOW_POWER_ECO1_HANDOFF)/ring_finder_tables.rst $(LOW_POWER_ECO1_HANDOFF)/ring_scorer_tables.rst"

# The top's map must accept exactly the listed spares, so its check is also run on the list without
# one of them and with spare_0_1_inv1, a spare of a used cluster still on its tie, added.
LOW_POWER_ECO1_CHECKS = CHECK_STAGE=final TOP_BUILD=$(LOW_POWER_ECO1) PARTITION_BUILD=$(LOW_POWER_PARTITION) \
  TOP_DESIGN=$(LOW_POWER_ECO1_DESIGN) CHECK_TB=$(LOW_POWER_ECO1_SOURCES)/tb \
  SRAM_MODELS="$(sort $(wildcard $(LOW_POWER_ECO1_SOURCES)/tb/models/*.v))" CHECK_CONSTRAINTS=constraints/ring_finder_low_power \
  USED_SPARES=$(LOW_POWER_ECO1)/used_spares.txt SPARE_MAP_USED_CASES=1 SPARE_MAP_CASE_UNUSED=spare_0_1_inv1 \
  SPARE_MAP_PARTITION_DESIGN=$(LOW_POWER_PARTITION)/final.odb \
  SPARE_MAP_TOP_DESIGN=$(LOW_POWER_ECO1)/final.odb FLOORPLAN_PARTITION_LEVEL=ring_scorer_low_power \
  FLOORPLAN_TOP_LEVEL=ring_finder_low_power FLOORPLAN_GATED_CLOCKS=1 RESET_X_GATES=1 $(PORT_EDGES_LOW_POWER_ECO1) \
  MASK_BEFORE_GDS=$(LOW_POWER_TOP)/final.gds MASK_AFTER_GDS=$(LOW_POWER_ECO1)/final.gds CHECKS="$(CHECKS) port-edges" \
  CHECK_DIR=$(LOW_POWER_ECO1_CHECK_DIR) CASE_DIR=$(LOW_POWER_ECO1_CASE_DIR) $(LOW_POWER_ECO1_HANDOFF_VARIABLES)

# The bad inputs of every check, on release 3.1's files wherever a case is made from the release's.
LOW_POWER_ECO1_TESTED_CHECKS := reset-x scan-shift sram-slack test-bypass flat-timing bist-netlist floorplans handoff \
  ring-hop ring-chain spare-map mask-layers port-edges

.PHONY: handoff-low-power-eco1 check-handoff-low-power-eco1 checks-low-power-eco1 test-checks-low-power-eco1

handoff-low-power-eco1:
	@$(MAKE) --no-print-directory handoff-views $(LOW_POWER_ECO1_HANDOFF_VARIABLES)

check-handoff-low-power-eco1:
	@$(MAKE) --no-print-directory check-handoff $(LOW_POWER_ECO1_CHECKS)

checks-low-power-eco1:
	@status=0; \
	$(MAKE) --no-print-directory handoff-low-power-eco1 || status=1; \
	$(MAKE) --no-print-directory checks $(LOW_POWER_ECO1_CHECKS) || status=1; \
	exit $$status

test-checks-low-power-eco1:
	@$(MAKE) --no-print-directory test-checks $(LOW_POWER_ECO1_CHECKS) CHECKS="$(LOW_POWER_ECO1_TESTED_CHECKS)"
