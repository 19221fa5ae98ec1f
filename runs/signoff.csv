name,figure,value
mdet,bench_cycles_per_vector,8
mdet,bench_latency_cycles,41
mdet,cell_area_um2,21545.7
mdet,core_area_um2,67669.9
mdet,die_area_um2,69984
mdet,excepted_endpoints,371
mdet,exceptions,16
mdet,hold_slack_ns,0.00219
mdet,max_delays_ns,1
mdet,period_ns,1.01725
mdet,power_mw,63.9912
mdet,setup_slack_ns,-0.268404
mdet,synth_cells,160620
mdet,timed_endpoints,62028
mdet,wire_length_um,1.14767e+06
mdet_credit,bench_cycles_per_vector,8
mdet_credit,bench_late_cycles_per_vector,15.2
mdet_credit,bench_latency_cycles,41
mdet_credit,cell_area_um2,21704.5
mdet_credit,core_area_um2,67669.9
mdet_credit,die_area_um2,69984
mdet_credit,excepted_endpoints,368
mdet_credit,exceptions,15
mdet_credit,hold_slack_ns,-0.009022
mdet_credit,max_delays_ns,1
mdet_credit,period_ns,1.01725
mdet_credit,power_mw,64.7925
mdet_credit,setup_slack_ns,-0.223052
mdet_credit,synth_cells,160958
mdet_credit,timed_endpoints,62020
mdet_credit,wire_length_um,1.15212e+06
mdet_tiebreak,bench_cycles_per_vector,8
mdet_tiebreak,bench_late_cycles_per_vector,15.2
mdet_tiebreak,bench_latency_cycles,41
mdet_tiebreak,cell_area_um2,21701.7
mdet_tiebreak,core_area_um2,67669.9
mdet_tiebreak,die_area_um2,69984
mdet_tiebreak,excepted_endpoints,368
mdet_tiebreak,exceptions,15
mdet_tiebreak,hold_slack_ns,-0.009354
mdet_tiebreak,max_delays_ns,1
mdet_tiebreak,period_ns,1.01725
mdet_tiebreak,power_mw,64.799
mdet_tiebreak,setup_slack_ns,-0.223039
mdet_tiebreak,synth_cells,160672
mdet_tiebreak,timed_endpoints,62020
mdet_tiebreak,wire_length_um,1.15344e+06
