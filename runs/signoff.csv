name,figure,value
mdet,bench_cycles_per_vector,8
mdet,bench_latency_cycles,41
mdet,cell_area_um2,21775.7
mdet,core_area_um2,67669.9
mdet,die_area_um2,69984
mdet,excepted_endpoints,368
mdet,exceptions,15
mdet,hold_slack_ns,-0.013514
mdet,max_delays_ns,1
mdet,period_ns,1.01725
mdet,power_mw,64.2087
mdet,setup_slack_ns,-0.302781
mdet,synth_cells,161574
mdet,timed_endpoints,62068
mdet,wire_length_um,1.16167e+06
