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
ifs_eco1,bench_fill_latency,4
ifs_eco1,bench_mbist_cycles,2570
ifs_eco1,bench_spill_cycles,1282
ifs_eco1,cell_area_um2,12336.6
ifs_eco1,core_area_um2,64356.3
ifs_eco1,die_area_um2,66801.3
ifs_eco1,excepted_endpoints,3064
ifs_eco1,exceptions,8
ifs_eco1,hold_slack_ns,0.006879
ifs_eco1,max_delays_ns,11
ifs_eco1,period_ns,1
ifs_eco1,power_mw,189.9
ifs_eco1,setup_slack_ns,0.010693
ifs_eco1,synth_cells,55477
ifs_eco1,timed_endpoints,99703
ifs_eco1,wire_length_um,1.41359e+06
