name,figure,value
dwina_mud,bench_block_cycles,8705
dwina_mud,bench_block_latency_cycles,9025
dwina_mud,cell_area_um2,799636
dwina_mud,core_area_um2,3.3285e+06
dwina_mud,die_area_um2,3.45072e+06
dwina_mud,excepted_endpoints,3976
dwina_mud,exceptions,10
dwina_mud,hold_slack_ns,0.032885
dwina_mud,max_delays_ns,53.0208
dwina_mud,period_ns,13.0208
dwina_mud,power_mw,113.292
dwina_mud,setup_slack_ns,-1.05263
dwina_mud,synth_cells,51684
dwina_mud,timed_endpoints,56156
dwina_mud,wire_length_um,4.28987e+06
