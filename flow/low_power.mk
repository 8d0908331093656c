# RELEASE 3.0: POWER RECOVERY AT 80 MHZ
# Release 1.3's function at 12.5 ns with a clock gate on every SRAM port, as two levels of their own,
# ring_scorer_low_power and ring_finder_low_power, which the common flow builds from sources to GDS.
# Their sources are a copy of the released sources with release 1.1's and release 1.3's patches and
# then release 3.0's own (eco/ring_finder_low_power_*.patch), applied in that order.
LOW_POWER := build/low_power
LOW_POWER_SOURCES := $(LOW_POWER)/src
LOW_POWER_PATCHES := $(ECO3_PATCHES) eco/ring_finder_low_power_rtl.patch
LOW_POWER_LEVELS := ring_scorer_low_power ring_finder_low_power

.PHONY: low-power low-power-sources

low-power:
	$(MAKE) LEVEL=ring_scorer_low_power gds abstract picture
	$(MAKE) LEVEL=ring_finder_low_power gds picture

low-power-sources: $(LOW_POWER)/sources.done

$(LOW_POWER)/sources.stamp: FORCE
	@$(STAMP) $@ $(LOW_POWER_PATCHES) $(ECO_COPIED)

$(LOW_POWER)/sources.done: $(LOW_POWER)/sources.stamp
	rm -rf $(LOW_POWER_SOURCES) && mkdir -p $(LOW_POWER_SOURCES)
	cp --parents $(ECO_COPIED) $(LOW_POWER_SOURCES)
	for patch in $(LOW_POWER_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(LOW_POWER_SOURCES) < $$patch || exit 1; done
	touch $@

# A release 3.0 level's synthesis reads the copy, so the copy is made first.
ifneq ($(filter $(LOW_POWER_LEVELS),$(LEVEL)),)
$(B)/synth.stamp: $(LOW_POWER)/sources.done
endif

# KEPT CELLS
# The check that every stage makes of the kept address drivers and clock gates must stop on a placed
# layout with one address driver resized. The layout comes from make low-power, which this target
# does not run.
LOW_POWER_TOP := build/ring_finder_low_power

.PHONY: test-protected
test-protected:
	@mkdir -p $(LOW_POWER_TOP)/logs
	@if FAULT_DESIGN=$(LOW_POWER_TOP)/5_2_place.odb FAULT_RECORD=$(LOW_POWER_TOP)/protected.txt FLOW_DIR=flow \
	  $(PNR) scripts/protected_fault.tcl > $(LOW_POWER_TOP)/logs/test_protected.log 2>&1; then \
	  echo "the kept cells' check passed a resized address driver"; exit 1; fi
	@grep -q 'resized to sky130_fd_sc_hd__clkinv_8' $(LOW_POWER_TOP)/logs/test_protected.log \
	  && grep -q 'protected: 1 of [0-9]* don.t-touch cells and nets changed by fault' $(LOW_POWER_TOP)/logs/test_protected.log \
	  || { tail -20 $(LOW_POWER_TOP)/logs/test_protected.log; echo "the kept cells' check failed for another reason"; exit 1; }
	@grep 'protected:' $(LOW_POWER_TOP)/logs/test_protected.log
	@echo "the kept cells' check stops on a resized address driver as it should"

# PICTURE
# The top with its twelve SRAM port clock gates ringed on a picture of the whole die.
.PHONY: low-power-picture
low-power-picture: $(LOW_POWER_TOP)/ring_finder_low_power_gates.png

$(LOW_POWER_TOP)/ring_finder_low_power_gates.png: $(LOW_POWER_TOP)/final.odb flow/common/picture.tcl flow/common/gate_picture.py
	export LEVEL=ring_finder_low_power PICTURE_DEF=$(LOW_POWER_TOP)/final.def PICTURE_PNG=$(LOW_POWER_TOP)/ring_finder_die.png \
	  PICTURE_WHOLE_DIE=1; $(call run_picture,flow/common/picture.tcl,$(LOW_POWER_TOP)/logs/picture_die.log)
	python3 flow/common/gate_picture.py $(LOW_POWER_TOP)/final.def $(LOW_POWER_TOP)/ring_finder_die.png $@ --count 12

# FLAT TIMING BEFORE ROUTING
# Flat timing across both levels on the placed netlists of release 3.0, with ideal clocks and no
# parasitics, into a folder of its own.
.PHONY: flat-timing-low-power-placed
flat-timing-low-power-placed:
	@$(MAKE) --no-print-directory check-flat-timing $(LOW_POWER_CHECKS) CHECK_STAGE=5_2_place \
	  CHECK_DIR=build/checks_low_power_placed
