# The 100 MHz grade's top takes release 1.3's steps and macro views, with the grade's partition.
PARTITION_VIEWS ?= build/ring_scorer_100mhz/abstract
PARTITION_GDS ?= build/ring_scorer_100mhz/final.gds
include flow/ring_finder/level.mk
LEVEL_INPUTS := $(sort $(wildcard flow/ring_finder/*.tcl)) flow/ring_finder_100mhz/pins.txt flow/common/spare_cells.tcl flow/ring_finder_100mhz/post_place.tcl flow/ring_scorer_100mhz/post_place.tcl
build/ring_finder_100mhz/synth.stamp: $(SRAM_VIEWS)
