name,figure,value
ring_finder,bench_bist_cycles,5125
ring_finder,bench_cycles_per_event,256
ring_finder,cell_area_um2,193084
ring_finder,core_area_um2,4.85967e+06
ring_finder,die_area_um2,4.9582e+06
ring_finder,excepted_endpoints,3564
ring_finder,exceptions,14
ring_finder,hold_slack_ns,0.10524
ring_finder,max_delays_ns,52.5
ring_finder,period_ns,12.5
ring_finder,power_mw,114.132
ring_finder,setup_slack_ns,1.17172
ring_finder,synth_cells,13287
ring_finder,timed_endpoints,32746
ring_finder,wire_length_um,1.54147e+06
ring_finder_100mhz,bench_bist_cycles,5125
ring_finder_100mhz,bench_cycles_per_event,256
ring_finder_100mhz,cell_area_um2,210696
ring_finder_100mhz,core_area_um2,4.85967e+06
ring_finder_100mhz,die_area_um2,4.9582e+06
ring_finder_100mhz,event_rate_mhz,0.390625
ring_finder_100mhz,excepted_endpoints,3638
ring_finder_100mhz,exceptions,14
ring_finder_100mhz,hold_slack_ns,0.12723
ring_finder_100mhz,max_delays_ns,50
ring_finder_100mhz,period_ns,10
ring_finder_100mhz,power_mw,142.907
ring_finder_100mhz,setup_slack_ns,0.038935
ring_finder_100mhz,synth_cells,13793
ring_finder_100mhz,timed_endpoints,32946
ring_finder_100mhz,wire_length_um,1.57066e+06
ring_finder_eco1,bench_bist_cycles,5125
ring_finder_eco1,bench_cycles_per_event,256
ring_finder_eco1,cell_area_um2,193706
ring_finder_eco1,core_area_um2,4.85967e+06
ring_finder_eco1,die_area_um2,4.9582e+06
ring_finder_eco1,excepted_endpoints,3628
ring_finder_eco1,exceptions,14
ring_finder_eco1,hold_slack_ns,0.10524
ring_finder_eco1,max_delays_ns,52.5
ring_finder_eco1,period_ns,12.5
ring_finder_eco1,power_mw,114.146
ring_finder_eco1,setup_slack_ns,1.17298
ring_finder_eco1,synth_cells,13315
ring_finder_eco1,timed_endpoints,32934
ring_finder_eco1,wire_length_um,1.54527e+06
ring_finder_eco2,bench_bist_cycles,5125
ring_finder_eco2,bench_cycles_per_event,256
ring_finder_eco2,cell_area_um2,204654
ring_finder_eco2,core_area_um2,4.85967e+06
ring_finder_eco2,die_area_um2,4.9582e+06
ring_finder_eco2,excepted_endpoints,3628
ring_finder_eco2,exceptions,14
ring_finder_eco2,hold_slack_ns,0.102547
ring_finder_eco2,max_delays_ns,52.5
ring_finder_eco2,period_ns,12.5
ring_finder_eco2,power_mw,115.596
ring_finder_eco2,setup_slack_ns,1.1773
ring_finder_eco2,synth_cells,13315
ring_finder_eco2,timed_endpoints,32934
ring_finder_eco2,wire_length_um,1.55451e+06
ring_finder_eco3,bench_bist_cycles,5125
ring_finder_eco3,bench_cycles_per_event,256
ring_finder_eco3,cell_area_um2,204654
ring_finder_eco3,core_area_um2,4.85967e+06
ring_finder_eco3,die_area_um2,4.9582e+06
ring_finder_eco3,excepted_endpoints,3638
ring_finder_eco3,exceptions,14
ring_finder_eco3,hold_slack_ns,0.102547
ring_finder_eco3,max_delays_ns,52.5
ring_finder_eco3,period_ns,12.5
ring_finder_eco3,power_mw,115.595
ring_finder_eco3,setup_slack_ns,1.15312
ring_finder_eco3,synth_cells,13272
ring_finder_eco3,timed_endpoints,32946
ring_finder_eco3,wire_length_um,1.55556e+06
ring_finder_low_power,bench_bist_cycles,5125
ring_finder_low_power,bench_cycles_per_event,256
ring_finder_low_power,cell_area_um2,202701
ring_finder_low_power,core_area_um2,4.85967e+06
ring_finder_low_power,die_area_um2,4.9582e+06
ring_finder_low_power,excepted_endpoints,3694
ring_finder_low_power,exceptions,14
ring_finder_low_power,hold_slack_ns,0.092929
ring_finder_low_power,max_delays_ns,52.5
ring_finder_low_power,period_ns,12.5
ring_finder_low_power,power_mw,91.8975
ring_finder_low_power,setup_slack_ns,1.57017
ring_finder_low_power,synth_cells,12291
ring_finder_low_power,timed_endpoints,33278
ring_finder_low_power,wire_length_um,1.51453e+06
ring_finder_low_power_eco1,bench_bist_cycles,5125
ring_finder_low_power_eco1,bench_cycles_per_event,256
ring_finder_low_power_eco1,cell_area_um2,202701
ring_finder_low_power_eco1,core_area_um2,4.85967e+06
ring_finder_low_power_eco1,die_area_um2,4.9582e+06
ring_finder_low_power_eco1,excepted_endpoints,3742
ring_finder_low_power_eco1,exceptions,14
ring_finder_low_power_eco1,hold_slack_ns,0.092929
ring_finder_low_power_eco1,max_delays_ns,52.5
ring_finder_low_power_eco1,period_ns,12.5
ring_finder_low_power_eco1,power_mw,91.9074
ring_finder_low_power_eco1,setup_slack_ns,1.56821
ring_finder_low_power_eco1,synth_cells,12249
ring_finder_low_power_eco1,timed_endpoints,33278
ring_finder_low_power_eco1,wire_length_um,1.5167e+06
ring_scorer,bench_bist_cycles,5125
ring_scorer,bench_cycles_per_event,256
ring_scorer,cell_area_um2,182405
ring_scorer,core_area_um2,342328
ring_scorer,die_area_um2,354540
ring_scorer,excepted_endpoints,6692
ring_scorer,exceptions,12
ring_scorer,hold_slack_ns,0.068721
ring_scorer,max_delays_ns,12.5
ring_scorer,period_ns,12.5
ring_scorer,power_mw,10.6824
ring_scorer,setup_slack_ns,2.28353
ring_scorer,synth_cells,11360
ring_scorer,timed_endpoints,25296
ring_scorer,wire_length_um,698312
ring_scorer_100mhz,bench_bist_cycles,5125
ring_scorer_100mhz,bench_cycles_per_event,256
ring_scorer_100mhz,cell_area_um2,185592
ring_scorer_100mhz,core_area_um2,342328
ring_scorer_100mhz,die_area_um2,354540
ring_scorer_100mhz,excepted_endpoints,6692
ring_scorer_100mhz,exceptions,12
ring_scorer_100mhz,hold_slack_ns,0.057563
ring_scorer_100mhz,max_delays_ns,10
ring_scorer_100mhz,period_ns,10
ring_scorer_100mhz,power_mw,13.3035
ring_scorer_100mhz,setup_slack_ns,0.320842
ring_scorer_100mhz,synth_cells,11528
ring_scorer_100mhz,timed_endpoints,25296
ring_scorer_100mhz,wire_length_um,677638
ring_scorer_eco2,bench_bist_cycles,5125
ring_scorer_eco2,bench_cycles_per_event,256
ring_scorer_eco2,cell_area_um2,185220
ring_scorer_eco2,core_area_um2,342328
ring_scorer_eco2,die_area_um2,354540
ring_scorer_eco2,excepted_endpoints,6692
ring_scorer_eco2,exceptions,12
ring_scorer_eco2,hold_slack_ns,0.069381
ring_scorer_eco2,max_delays_ns,12.5
ring_scorer_eco2,period_ns,12.5
ring_scorer_eco2,power_mw,10.8754
ring_scorer_eco2,setup_slack_ns,2.28074
ring_scorer_eco2,synth_cells,11360
ring_scorer_eco2,timed_endpoints,25296
ring_scorer_eco2,wire_length_um,701367
ring_scorer_low_power,bench_bist_cycles,5125
ring_scorer_low_power,bench_cycles_per_event,256
ring_scorer_low_power,cell_area_um2,185224
ring_scorer_low_power,core_area_um2,342328
ring_scorer_low_power,die_area_um2,354540
ring_scorer_low_power,excepted_endpoints,6692
ring_scorer_low_power,exceptions,12
ring_scorer_low_power,hold_slack_ns,0.089534
ring_scorer_low_power,max_delays_ns,12.5
ring_scorer_low_power,period_ns,12.5
ring_scorer_low_power,power_mw,10.953
ring_scorer_low_power,setup_slack_ns,2.32714
ring_scorer_low_power,synth_cells,11360
ring_scorer_low_power,timed_endpoints,25296
ring_scorer_low_power,wire_length_um,702557
