name,figure,value
ring_scorer,bench_bist_cycles,5125
ring_scorer,bench_cycles_per_event,256
ring_scorer,cell_area_um2,183346
ring_scorer,core_area_um2,342328
ring_scorer,die_area_um2,354540
ring_scorer,excepted_endpoints,6696
ring_scorer,exceptions,12
ring_scorer,hold_slack_ns,0.085008
ring_scorer,max_delays_ns,12.5
ring_scorer,period_ns,12.5
ring_scorer,power_mw,10.5931
ring_scorer,setup_slack_ns,1.31007
ring_scorer,synth_cells,11360
ring_scorer,timed_endpoints,25296
ring_scorer,wire_length_um,700962
