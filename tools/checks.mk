# PROJECT CHECKS
# Each run's log ends with its exit status, which the result script reads. A run that outlasts
# CHECK_TIMEOUT seconds is stopped and fails.
CHECK_TIMEOUT ?= 1800

# Benches run in four states from a file list. The file list holds the defines, the model
# libraries, whose modules are never tops, and the sources.
sim_file_list = { $(foreach define,$(1),echo '-D$(define)';) $(foreach library,$(2),echo '-v $(library)';) \
  $(foreach source,$(3),echo '$(source)';) } > $(4)
check_sim = timeout $(CHECK_TIMEOUT) $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps > $(3) 2>&1; \
  echo "exit $$?" >> $(3)

# The same with the build and the run held to NUM_THREADS threads, for benches that run long.
check_sim_pinned = timeout $(CHECK_TIMEOUT) $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps \
  --threads $(NUM_THREADS) --build-threads $(NUM_THREADS) > $(3) 2>&1; echo "exit $$?" >> $(3)

# Timing and netlist scripts run in the router.
check_pnr = timeout $(CHECK_TIMEOUT) $(PNR) $(1) > $(2) 2>&1; echo "exit $$?" >> $(2)

# GDS scripts run in KLayout.
check_gds = timeout $(CHECK_TIMEOUT) $(GDS_TOOL) -zz -r $(1) > $(2) 2>&1; echo "exit $$?" >> $(2)
