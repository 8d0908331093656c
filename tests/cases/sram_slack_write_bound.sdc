# The functional constraints with every path into the macros bounded to 2.0 ns, which no write,
# address or select path meets, while the paths out of the macros keep their slack.
source constraints/ring_finder/func.sdc
set_max_delay 2.0 -to [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*"] -filter "direction == input"]
