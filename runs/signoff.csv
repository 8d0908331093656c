name,figure,value
ring_finder,bench_bist_cycles,5125
ring_finder,bench_cycles_per_event,256
ring_finder,cell_area_um2,188797
ring_finder,core_area_um2,4.85967e+06
ring_finder,die_area_um2,4.9582e+06
ring_finder,excepted_endpoints,3552
ring_finder,exceptions,14
ring_finder,hold_slack_ns,-0.049771
ring_finder,max_delays_ns,52.5
ring_finder,period_ns,12.5
ring_finder,power_mw,71.3105
ring_finder,setup_slack_ns,1.79019
ring_finder,synth_cells,13091
ring_finder,timed_endpoints,32740
ring_finder,wire_length_um,1.51595e+06
ring_scorer,bench_bist_cycles,5125
ring_scorer,bench_cycles_per_event,256
ring_scorer,cell_area_um2,182366
ring_scorer,core_area_um2,342328
ring_scorer,die_area_um2,354540
ring_scorer,excepted_endpoints,6696
ring_scorer,exceptions,12
ring_scorer,hold_slack_ns,-0.005918
ring_scorer,max_delays_ns,12.5
ring_scorer,period_ns,12.5
ring_scorer,power_mw,10.656
ring_scorer,setup_slack_ns,2.38124
ring_scorer,synth_cells,11360
ring_scorer,timed_endpoints,25296
ring_scorer,wire_length_um,674127
