# The 100 MHz grade's partition takes release 1.0's steps, which its own files source, so that their
# changes redo the grade's stages.
LEVEL_INPUTS := $(sort $(wildcard flow/ring_scorer/*.tcl)) flow/common/spare_cells.tcl flow/ring_scorer_100mhz/post_place.tcl
