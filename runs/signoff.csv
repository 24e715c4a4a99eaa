name,figure,value
dwina_mud,bench_block_cycles,8705
dwina_mud,bench_block_latency_cycles,9025
dwina_mud,cell_area_um2,800210
dwina_mud,core_area_um2,3.3285e+06
dwina_mud,die_area_um2,3.45072e+06
dwina_mud,excepted_endpoints,4020
dwina_mud,exceptions,12
dwina_mud,hold_slack_ns,0.079503
dwina_mud,max_delays_ns,53.0208
dwina_mud,period_ns,13.0208
dwina_mud,power_mw,114.69
dwina_mud,setup_slack_ns,0.065677
dwina_mud,synth_cells,51508
dwina_mud,timed_endpoints,56154
dwina_mud,wire_length_um,4.55329e+06
