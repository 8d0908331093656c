source constraints/ring_finder/func.sdc
set_case_analysis 1 [get_ports test_mode]
