# SRAM WRAPPERS IN A CORE RESET
# One bitmap bank and one ring bank behind the core's reset synchronizer, run by the simulator on a
# release's RTL with the kit's gating cell and the bench's SRAM models. A core reset that cuts an
# access must leave every macro port's registered select off from its second edge on, and every port
# must be clocked during the reset, also with the clock stopped and in test mode. Release 3.1's RTL
# must pass, and release 3.0's must fail with a select left on.
WRAPPER_RESET_DIR = $(CHECK_DIR)/wrapper_reset
WRAPPER_RESET_SOURCES ?= $(LOW_POWER_ECO1_SOURCES)
WRAPPER_RESET_SOURCES_DONE = $(if $(filter $(LOW_POWER_ECO1_SOURCES),$(WRAPPER_RESET_SOURCES)),build/low_power_eco1/sources.done)
WRAPPER_RESET_RTL = $(addprefix $(WRAPPER_RESET_SOURCES)/rtl/,common/clock_gate.sv common/reset_sync.sv \
  ring_finder/address_driver.sv ring_finder/bitmap_bank.sv ring_finder/ring_bank.sv)

# The SRAM models register their inputs on the gated clocks, as in the SRAM port clock-edge check, so
# the cell models switch without delay.
WRAPPER_RESET_DEFINES := FUNCTIONAL UNIT_DELAY=

.PHONY: check-wrapper-reset test-check-wrapper-reset

check-wrapper-reset: CHECK_TIMEOUT := 60

check-wrapper-reset: $(WRAPPER_RESET_SOURCES_DONE)
	@rm -rf $(WRAPPER_RESET_DIR) && mkdir -p $(WRAPPER_RESET_DIR)
	@$(call sim_file_list,$(WRAPPER_RESET_DEFINES),$(SIM_LIBRARIES),$(WRAPPER_RESET_RTL) scripts/wrapper_reset_tb.sv,$(WRAPPER_RESET_DIR)/wrapper_reset.f)
	@$(call check_sim_pinned,$(WRAPPER_RESET_DIR)/wrapper_reset.f,wrapper_reset_tb,$(WRAPPER_RESET_DIR)/wrapper_reset.log)
	@grep '^CASE ' $(WRAPPER_RESET_DIR)/wrapper_reset.log || true
	@tclsh scripts/check_result.tcl wrapper-reset rtl=$(WRAPPER_RESET_DIR)/wrapper_reset.log

# BAD INPUT
# Release 3.0's RTL, whose gates close as soon as the reset clears the select registers. Each of the
# eight cut accesses must fail with its select left on after the reset. The reset with the clock
# stopped and the capture pulse must fail for want of edges, and only the trailing edge and the access
# after the reset may pass.
WRAPPER_RESET_F7 := registered select csb[01]_q is 0 with .* in cycle [0-9]* after the core reset, before the port.s next access
WRAPPER_RESET_CUT_ACCESSES := 8
WRAPPER_RESET_BASE_PASSES := 2

test-check-wrapper-reset:
	@rm -rf $(CASE_DIR)/wrapper-reset* && mkdir -p $(CASE_DIR)
	$(call expect_failure,wrapper-reset,WRAPPER_RESET_SOURCES=$(LOW_POWER_SOURCES),$(WRAPPER_RESET_F7),the RTL of release 3.0 ($(LOW_POWER_SOURCES)/rtl))
	@log=$(CASE_DIR)/wrapper-reset/wrapper_reset/wrapper_reset.log; grep '^CASE ' $$log; \
	  cut=$$(grep -c '^CASE u_.* port [01] .*: FAIL .*$(WRAPPER_RESET_F7)' $$log); \
	  passed=$$(grep -c '^CASE .*: PASS ' $$log); \
	  [ $$cut -eq $(WRAPPER_RESET_CUT_ACCESSES) ] || { echo "CHECK test-wrapper-reset FAIL $$cut of $(WRAPPER_RESET_CUT_ACCESSES) cut accesses leave a select on"; exit 1; }; \
	  [ $$passed -eq $(WRAPPER_RESET_BASE_PASSES) ] || { echo "CHECK test-wrapper-reset FAIL $$passed cases pass on release 3.0, $(WRAPPER_RESET_BASE_PASSES) expected"; exit 1; }
