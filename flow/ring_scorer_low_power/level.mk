# Release 3.0's partition takes release 1.0's steps and the grade's spare step, which its own files
# source, so that their changes redo its stages.
LEVEL_INPUTS := $(sort $(wildcard flow/ring_scorer/*.tcl)) flow/common/spare_cells.tcl flow/ring_scorer_100mhz/post_place.tcl \
  flow/ring_scorer_low_power/post_place.tcl
