# RELEASE 3.0: POWER RECOVERY AT 80 MHZ
# Release 1.3's function at 12.5 ns with a clock gate on every SRAM port, as two levels of their own,
# ring_scorer_low_power and ring_finder_low_power, which the common flow builds from sources to GDS.
# Their sources are a copy of the released sources with release 1.1's and release 1.3's patches and
# then release 3.0's own (eco/ring_finder_low_power_*.patch), applied in that order.
LOW_POWER := build/low_power
LOW_POWER_SOURCES := $(LOW_POWER)/src
LOW_POWER_PATCHES := $(ECO3_PATCHES) $(sort $(wildcard eco/ring_finder_low_power_*.patch))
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
