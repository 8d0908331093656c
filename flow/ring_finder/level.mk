BLACKBOXES = ring_scorer
SCAN_OUT_PORTS = scan_out[3] scan_out[7] scan_out[11] scan_out[15]

# MACRO VIEWS
# The partition's views come from its own flow (make LEVEL=ring_scorer abstract), the SRAMs'
# from run-time copies of the kit's views.
PARTITION_VIEWS ?= build/ring_scorer/abstract
export PARTITION_VIEWS
SRAM_VIEWS := $(foreach master,sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8,\
  build/ring_finder/macros/$(master).lef build/ring_finder/macros/$(master)_TT_1p8V_25C.lib)
MACRO_VIEWS = $(SRAM_VIEWS) $(PARTITION_VIEWS)/ring_scorer.lef \
  $(foreach corner,ss tt ff,$(PARTITION_VIEWS)/ring_scorer_$(corner).lib)

$(SRAM_VIEWS) &: flow/ring_finder/macro_views.tcl
	tclsh $< build/ring_finder/macros

build/ring_finder/synth.stamp: $(SRAM_VIEWS)

# LAYOUTS
# The partition's layout comes from its own flow (make LEVEL=ring_scorer gds), with its pin shapes on
# the drawing datatype too. The SRAMs' are the kit's.
PARTITION_GDS ?= build/ring_scorer/final.gds
MACRO_GDS = $(PARTITION_GDS) $(foreach master,sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8,\
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(master).gds)

# STAGE STEPS
# The top's own steps within the common stages redo those stages when they change.
build/ring_finder/6_cts.odb: flow/ring_finder/pre_cts.tcl flow/ring_finder/post_cts.tcl
