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
