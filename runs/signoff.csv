name,figure,value
bushlark,bench_mb_cycles,2562
bushlark,bench_record_latency,3046
bushlark,cell_area_um2,1.31376e+06
bushlark,core_area_um2,3.11232e+06
bushlark,die_area_um2,6.18517e+06
bushlark,excepted_endpoints,1770
bushlark,exceptions,16
bushlark,hold_slack_ns,0.04471
bushlark,max_delays_ns,7.407
bushlark,period_ns,7.407
bushlark,power_mw,94.4182
bushlark,setup_slack_ns,0.102474
bushlark,synth_cells,121085
bushlark,timed_endpoints,41853
bushlark,wire_length_um,4.64936e+06
bushlark_eco1,bench_mb_cycles,2562
bushlark_eco1,bench_record_latency,3046
bushlark_eco1,cell_area_um2,1.27811e+06
bushlark_eco1,core_area_um2,3.11232e+06
bushlark_eco1,die_area_um2,6.18517e+06
bushlark_eco1,excepted_endpoints,1742
bushlark_eco1,exceptions,16
bushlark_eco1,hold_slack_ns,0.018799
bushlark_eco1,max_delays_ns,7.407
bushlark_eco1,period_ns,7.407
bushlark_eco1,power_mw,127.002
bushlark_eco1,setup_slack_ns,0.106386
bushlark_eco1,synth_cells,120971
bushlark_eco1,timed_endpoints,39361
bushlark_eco1,wire_length_um,4.3165e+06
