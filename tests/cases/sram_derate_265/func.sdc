# The grade's functional constraints with the SRAMs' late cell derate raised from 2.25 to 2.65. Some
# of the kit's cells reach a slow to typical delay ratio of 2.65, so this bounds the macros' read at
# the slow corner for every cell of the kit. Nothing else changes.
source constraints/ring_finder_100mhz/func.sdc
set_timing_derate -late -cell_delay 2.65 $sram_cells
