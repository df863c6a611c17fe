name,figure,value
ifs,bench_fill_latency,4
ifs,bench_mbist_cycles,2570
ifs,bench_spill_cycles,1282
ifs,cell_area_um2,12441.1
ifs,core_area_um2,64356.3
ifs,die_area_um2,66801.3
ifs,excepted_endpoints,3059
ifs,exceptions,8
ifs,hold_slack_ns,0.006556
ifs,max_delays_ns,11
ifs,period_ns,1
ifs,power_mw,190.746
ifs,setup_slack_ns,0.001846
ifs,synth_cells,55502
ifs,timed_endpoints,99854
ifs,wire_length_um,1.58418e+06
