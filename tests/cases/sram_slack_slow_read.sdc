# The functional constraints with the SRAMs' late derate at 12, so slow a read that the flops behind
# the dout pins miss, while the paths into the macros keep their slack.
source constraints/ring_finder/func.sdc
set_timing_derate -late -cell_delay 12.0 $sram_cells
