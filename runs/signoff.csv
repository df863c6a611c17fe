name,figure,value
ifs,bench_fill_latency,4
ifs,bench_mbist_cycles,2570
ifs,bench_spill_cycles,1282
ifs,cell_area_um2,11944.8
ifs,core_area_um2,64356.3
ifs,die_area_um2,66801.3
ifs,excepted_endpoints,4978
ifs,exceptions,9
ifs,hold_slack_ns,-0.025154
ifs,max_delays_ns,1
ifs,period_ns,1
ifs,power_mw,190.665
ifs,setup_slack_ns,-0.103794
ifs,synth_cells,55412
ifs,timed_endpoints,99467
ifs,wire_length_um,1.69358e+06
