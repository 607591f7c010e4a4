name,figure,value
grodno,bench_assoc_cycles,993
grodno,cell_area_um2,1.39249e+06
grodno,core_area_um2,4.33885e+06
grodno,die_area_um2,7.88908e+06
grodno,excepted_endpoints,1292
grodno,exceptions,20
grodno,hold_slack_ns,0.041906
grodno,max_delays_ns,8.68
grodno,period_ns,8.68
grodno,power_mw,7.12975
grodno,setup_slack_ns,0.811152
grodno,synth_cells,71002
grodno,timed_endpoints,101842
grodno,wire_length_um,4.98413e+06
grodno-metal1,bench_assoc_cycles,993
grodno-metal1,cell_area_um2,1.40478e+06
grodno-metal1,core_area_um2,4.33885e+06
grodno-metal1,die_area_um2,7.88908e+06
grodno-metal1,excepted_endpoints,1292
grodno-metal1,exceptions,20
grodno-metal1,hold_slack_ns,0.081795
grodno-metal1,max_delays_ns,8.68
grodno-metal1,period_ns,8.68
grodno-metal1,power_mw,7.23387
grodno-metal1,setup_slack_ns,0.952143
grodno-metal1,synth_cells,70883
grodno-metal1,timed_endpoints,103762
grodno-metal1,wire_length_um,4.98369e+06
grodno128,bench_assoc_cycles,993
grodno128,cell_area_um2,1.41465e+06
grodno128,core_area_um2,4.33885e+06
grodno128,die_area_um2,7.88908e+06
grodno128,excepted_endpoints,1292
grodno128,exceptions,20
grodno128,hold_slack_ns,0.097331
grodno128,max_delays_ns,7.8125
grodno128,period_ns,7.8125
grodno128,power_mw,7.94182
grodno128,setup_slack_ns,0.590691
grodno128,synth_cells,71277
grodno128,timed_endpoints,101842
grodno128,wire_length_um,5.04023e+06
