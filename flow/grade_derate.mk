# SRAM SLACK OF THE 100 MHZ GRADE AT A LATE DERATE OF 2.65
# The SRAM slack check on the grade's final top and its sign-off SPEF, with the grade's functional
# constraints and the macros' late derate at 2.65 at the slow corner. It times the routed database
# and changes neither the grade's constraints nor its layout.
GRADE_DERATE_DIR ?= build/grade_derate
GRADE_DERATE_SDC ?= tests/cases/sram_derate_265/func.sdc

.PHONY: grade-sram-derate

# Each macro's worst slack both ways is printed from the check's log, after its result.
grade-sram-derate:
	@status=0; \
	$(MAKE) --no-print-directory check-sram-slack $(GRADE_CHECKS) CHECK_DIR=$(GRADE_DERATE_DIR) \
	  SRAM_SLACK_SDC=$(GRADE_DERATE_SDC) || status=1; \
	grep '^sram-slack: ' $(GRADE_DERATE_DIR)/sram_slack/sram_slack.log || status=1; \
	exit $$status
