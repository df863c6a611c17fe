name,figure,value
ifs,bench_fill_latency,4
ifs,bench_mbist_cycles,2570
ifs,bench_spill_cycles,1282
ifs,cell_area_um2,12317.4
ifs,core_area_um2,64356.3
ifs,die_area_um2,66801.3
ifs,excepted_endpoints,3047
ifs,exceptions,8
ifs,hold_slack_ns,0.006879
ifs,max_delays_ns,11
ifs,period_ns,1
ifs,power_mw,189.878
ifs,setup_slack_ns,0.024545
ifs,synth_cells,55412
ifs,timed_endpoints,99671
ifs,wire_length_um,1.40808e+06
