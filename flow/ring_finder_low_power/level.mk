# Release 3.0's top takes release 1.3's steps and macro views, with release 3.0's partition.
PARTITION_VIEWS ?= build/ring_scorer_low_power/abstract
PARTITION_GDS ?= build/ring_scorer_low_power/final.gds
include flow/ring_finder/level.mk
LEVEL_INPUTS := $(sort $(wildcard flow/ring_finder/*.tcl)) flow/ring_finder_100mhz/pins.tcl flow/ring_finder_100mhz/pins.txt \
  flow/common/spare_cells.tcl flow/ring_scorer_100mhz/post_place.tcl flow/common/protected.tcl \
  $(wildcard flow/ring_finder_low_power/*.tcl)
build/ring_finder_low_power/synth.stamp: $(SRAM_VIEWS)
build/ring_finder_low_power/6_cts.odb: flow/ring_finder_low_power/pre_cts.tcl flow/ring_finder/post_cts.tcl
