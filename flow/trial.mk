# RELEASE 1.2 TRIAL FIX
# A metal-only fix on a copy of release 1.2's partition: the register farthest from its cluster
# reaches a spare flop's D through the cluster's nand2 and buf_4. Release 1.2's layout and
# parasitics are read as they stand and never rebuilt here, so they are stamped as inputs but are
# no prerequisites (eco2-layout builds them).
TRIAL := build/ring_scorer_trial
TRIAL_START := $(ECO2_PARTITION)
TRIAL_CORNERS := ss ff
trial_database.before := $(TRIAL_START)
trial_database.after := $(TRIAL)

.PHONY: eco2-trial

ifeq ($(LEVEL),ring_scorer)

eco2-trial: $(TRIAL)/final.gds $(TRIAL)/reports/trial_timing.txt
	@cat $(TRIAL)/reports/trial_timing.txt

# FIX
$(TRIAL)/fix.stamp: FORCE
	@mkdir -p $(TRIAL)
	@$(STAMP) $@ $(TRIAL_START)/final.odb $(COMMON) flow/ring_scorer_trial/fix.tcl

$(TRIAL)/8_eco.odb: $(TRIAL)/fix.stamp
	export RESULTS_DIR=$(TRIAL) ECO_START=$(TRIAL_START)/final.odb; \
	  $(call run_pnr,flow/ring_scorer_trial/fix.tcl,$(TRIAL)/logs/8_eco.log)
	@grep '^fix:' $(TRIAL)/logs/8_eco.log

$(TRIAL)/final.stamp: $(TRIAL)/8_eco.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(FINAL_SCRIPT)

$(TRIAL)/final.odb: $(TRIAL)/final.stamp
	export RESULTS_DIR=$(TRIAL); $(call run_pnr,$(FINAL_SCRIPT),$(TRIAL)/logs/final.log)

# LAYOUT
$(TRIAL)/gds.stamp: $(TRIAL)/final.odb FORCE
	@$(STAMP) $@ $(TRIAL)/final.def flow/common/gds.py $(GDS_CELL_FILES)

$(TRIAL)/final.gds: $(TRIAL)/gds.stamp
	export GDS_INPUT_DEF=$(TRIAL)/final.def GDS_OUTPUT=$@ GDS_LEF_FILES="$(GDS_LEF_FILES)" \
	  GDS_CELL_FILES="$(GDS_CELL_FILES)" GDS_TECHNOLOGY=$(PLATFORM_DIR)/sky130hd.lyt; \
	  $(call run_gds,flow/common/gds.py,$(TRIAL)/logs/gds.log)

# TIMING
# The functional mode on extracted parasitics, one session for each database and corner: the
# release's as before, the fix's as after.
$(TRIAL)/timing.stamp: $(TRIAL)/final.odb FORCE
	@$(STAMP) $@ $< $(TRIAL)/fix_record.tcl $(TRIAL_START)/final.odb \
	  $(foreach corner,$(TRIAL_CORNERS),$(TRIAL_START)/final_$(corner).spef) $(COMMON) flow/ring_scorer_trial/timing.tcl

$(TRIAL)/reports/timing_%.txt: $(TRIAL)/timing.stamp
	@mkdir -p $(TRIAL)/reports
	export RESULTS_DIR=$(TRIAL) TIMING_DATABASE=$(trial_database.$(firstword $(subst _, ,$*))) \
	  TIMING_STATE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)); \
	  $(call run_pnr,flow/ring_scorer_trial/timing.tcl,$(TRIAL)/logs/timing_$*.log)
	grep '^trial-timing' $(TRIAL)/logs/timing_$*.log > $@

$(TRIAL)/reports/trial_timing.txt: $(foreach state,before after,$(foreach corner,$(TRIAL_CORNERS),$(TRIAL)/reports/timing_$(state)_$(corner).txt))
	cat $^ > $@

else

eco2-trial:
	@echo "eco2-trial: run it with LEVEL=ring_scorer"; exit 1

endif
