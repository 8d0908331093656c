set_input_delay 5.0 -clock [get_clocks {clk}] -max [get_ports {hit4_valid}]
