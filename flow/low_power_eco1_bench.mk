# RELEASE 3.1 BENCH CASES
# The bench's cases of a core reset inside an SRAM access, run by the simulator with the port select
# monitor bound into the SRAM models, each case in a run of its own so that the errors of one can't
# stop another. On release 3.0's RTL and final netlist every case must fail, and only because a
# port's registered select stays on after the reset. On release 3.1's RTL and ECO netlist every case
# must pass. Nothing here builds a netlist, and a missing one fails.
ACCESS_RESET_TESTS := reset_fill_write reset_clear_write reset_score_read reset_result_write reset_drain_read reset_march
ACCESS_RESET_DIR ?= build/bench_low_power_eco1
ACCESS_RESET_PATCH ?= eco/ring_finder_low_power_eco1_tb.patch
ACCESS_RESET_PERIOD := 12.5

# Release 3.0's bench gets release 3.1's bench patch in a folder of its own. Release 3.1's bench comes
# with its sources, which ACCESS_RESET_SOURCES may take from another copy.
ACCESS_RESET_BASE := $(ACCESS_RESET_DIR)/release_3_0
ACCESS_RESET_BASE_RTL := $(shell tclsh scripts/design.tcl designs/ring_finder_low_power.json files)
ACCESS_RESET_SOURCES ?= $(LOW_POWER_ECO1_SOURCES)
ACCESS_RESET_SOURCES_DONE = $(if $(filter $(LOW_POWER_ECO1_SOURCES),$(ACCESS_RESET_SOURCES)),build/low_power_eco1/sources.done)
ACCESS_RESET_RTL := $(patsubst $(LOW_POWER_ECO1_SOURCES)/%,$(ACCESS_RESET_SOURCES)/%,\
  $(shell tclsh scripts/design.tcl $(LOW_POWER_ECO1_DESIGN) files))

# The netlists take the package of their release's RTL, which the bench imports.
ACCESS_RESET_BASE_NETLISTS := $(LOW_POWER_PARTITION)/final.v $(LOW_POWER_TOP)/final.v $(filter %_pkg.sv,$(ACCESS_RESET_BASE_RTL))
ACCESS_RESET_NETLISTS := $(LOW_POWER_PARTITION)/final.v $(LOW_POWER_ECO1)/final.v $(filter %_pkg.sv,$(ACCESS_RESET_RTL))

# The bench checks that the ring outputs change in the same instant as reg_ring_clk, so the cell models
# switch without delay, as in the SRAM port clock-edge check.
ACCESS_RESET_DEFINES := FUNCTIONAL UNIT_DELAY=
access_reset_bench = $(addprefix $(1)/,ring_model.sv ring_stimulus.sv ring_registers.sv ring_finder_tb.sv \
  checks/port_select_monitor.sv)
access_reset_libraries = $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(foreach master,$(SRAM_MASTERS),$(1)/models/$(master).v)

# $(1) run, $(2) folder of the bench, $(3) design files
# A case passes only with its exit status 0, BENCH PASS and its reset placed inside an access, so a
# run without the monitor, which times the reset from the ports, can't pass here.
define access_reset_runs
	@rm -rf $(ACCESS_RESET_DIR)/$(1) && mkdir -p $(ACCESS_RESET_DIR)/$(1)
	@$(call sim_file_list,$(ACCESS_RESET_DEFINES),$(call access_reset_libraries,$(2)),$(3) $(call access_reset_bench,$(2)),$(ACCESS_RESET_DIR)/$(1)/bench.f)
	@failed=0; \
	for test in $(ACCESS_RESET_TESTS); do \
	  log=$(ACCESS_RESET_DIR)/$(1)/$$test.log; start=$$(date +%s); \
	  $(call check_sim_pinned,$(ACCESS_RESET_DIR)/$(1)/bench.f +test=$$test +period_ns=$(ACCESS_RESET_PERIOD),ring_finder_tb,$$log); \
	  seconds=$$(( $$(date +%s) - start )); \
	  if tail -1 $$log | grep -qx 'exit 0' && grep -q '^BENCH PASS' $$log && grep -q ': core reset asserted .* holding an access' $$log; then \
	    echo "$(1) $$test PASS in $$seconds s: $$(grep -m 1 ': core reset asserted' $$log | cut -c1-200)"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "$(1) $$test FAIL in $$seconds s: $$(grep -m 1 -e '^ERROR' -e 'no port select monitor' $$log || grep -v '^exit ' $$log | tail -1)"; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$(1): $$failed of $(words $(ACCESS_RESET_TESTS)) cases failed"; exit 1; fi; \
	echo "$(1): all $(words $(ACCESS_RESET_TESTS)) cases passed"
endef

.PHONY: bench-low-power-eco1 test-bench-low-power-eco1 bench-low-power-eco1-base-rtl bench-low-power-eco1-base-netlist \
  bench-low-power-eco1-rtl bench-low-power-eco1-netlist

ACCESS_RESET_TARGETS := bench-low-power-eco1-base-rtl bench-low-power-eco1-base-netlist bench-low-power-eco1-rtl \
  bench-low-power-eco1-netlist
$(ACCESS_RESET_TARGETS): CHECK_TIMEOUT := 300

$(ACCESS_RESET_BASE)/tb/ring_finder_tb.sv: $(ACCESS_RESET_PATCH) $(LOW_POWER_SOURCES)/tb/ring_finder_tb.sv
	rm -rf $(ACCESS_RESET_BASE) && mkdir -p $(ACCESS_RESET_BASE)
	cp -r $(LOW_POWER_SOURCES)/tb $(ACCESS_RESET_BASE)
	patch -s -p1 --no-backup-if-mismatch -d $(ACCESS_RESET_BASE) < $(ACCESS_RESET_PATCH)

# RELEASE 3.0
bench-low-power-eco1-base-rtl: $(ACCESS_RESET_BASE)/tb/ring_finder_tb.sv
	$(call access_reset_runs,base-rtl,$(ACCESS_RESET_BASE)/tb,$(ACCESS_RESET_BASE_RTL))

bench-low-power-eco1-base-netlist: $(ACCESS_RESET_BASE)/tb/ring_finder_tb.sv
	$(call access_reset_runs,base-netlist,$(ACCESS_RESET_BASE)/tb,$(ACCESS_RESET_BASE_NETLISTS))

# RELEASE 3.1
bench-low-power-eco1-rtl: $(ACCESS_RESET_SOURCES_DONE)
	$(call access_reset_runs,rtl,$(ACCESS_RESET_SOURCES)/tb,$(ACCESS_RESET_RTL))

bench-low-power-eco1-netlist: $(ACCESS_RESET_SOURCES_DONE)
	@test -f $(LOW_POWER_ECO1)/final.v || { echo "bench-low-power-eco1-netlist: no ECO netlist $(LOW_POWER_ECO1)/final.v"; exit 1; }
	$(call access_reset_runs,netlist,$(ACCESS_RESET_SOURCES)/tb,$(ACCESS_RESET_NETLISTS))

bench-low-power-eco1:
	@status=0; \
	$(MAKE) --no-print-directory bench-low-power-eco1-rtl || status=1; \
	$(MAKE) --no-print-directory bench-low-power-eco1-netlist || status=1; \
	exit $$status

# BAD INPUT
# Release 3.0's gates close at once when the reset clears the select registers, so each case must
# fail on its RTL and final netlist with a select left on, and with no other error.
ACCESS_RESET_F7 := registered select csb[01]_q is 0 with .* in cycle [0-9]* after the core reset, before the port.s next access

test-bench-low-power-eco1:
	@mkdir -p $(ACCESS_RESET_DIR)
	@status=0; \
	for run in base-rtl base-netlist; do \
	  if $(MAKE) --no-print-directory bench-low-power-eco1-$$run > $(ACCESS_RESET_DIR)/$$run.out 2>&1; then \
	    echo "BENCH test-bench-low-power-eco1 FAIL every case passed on release 3.0's $$run"; status=1; continue; \
	  fi; \
	  for test in $(ACCESS_RESET_TESTS); do \
	    log=$(ACCESS_RESET_DIR)/$$run/$$test.log; \
	    if [ ! -f $$log ]; then \
	      echo "BENCH test-bench-low-power-eco1 FAIL $$run $$test did not run"; status=1; \
	    elif ! grep -q ': core reset asserted .* holding an access' $$log; then \
	      echo "BENCH test-bench-low-power-eco1 FAIL $$run $$test: the reset was not placed inside an access"; status=1; \
	    elif ! grep -q "$(ACCESS_RESET_F7)" $$log; then \
	      echo "BENCH test-bench-low-power-eco1 FAIL $$run $$test: no select left on ($$(grep -m 1 '^ERROR' $$log || grep -v '^exit ' $$log | tail -1))"; status=1; \
	    elif grep '^ERROR' $$log | grep -v -q "$(ACCESS_RESET_F7)"; then \
	      echo "BENCH test-bench-low-power-eco1 FAIL $$run $$test also failed otherwise: $$(grep '^ERROR' $$log | grep -v -m 1 "$(ACCESS_RESET_F7)")"; status=1; \
	    else \
	      echo "BENCH test-bench-low-power-eco1 PASS $$run $$test fails with $$(grep -c "$(ACCESS_RESET_F7)" $$log) selects left on: $$(grep -m 1 "$(ACCESS_RESET_F7)" $$log | sed 's/^ERROR at [0-9.]* ns in [a-z_]*: //')"; \
	    fi; \
	  done; \
	done; \
	exit $$status
