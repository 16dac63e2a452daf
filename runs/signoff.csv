name,figure,value
davao_scu,bench_cycles,12142
davao_scu,bench_mem_mbps,33937
davao_scu,cell_area_um2,18966.9
davao_scu,core_area_um2,42104.2
davao_scu,die_area_um2,43944.8
davao_scu,excepted_endpoints,690
davao_scu,exceptions,15
davao_scu,hold_slack_ns,0.002699
davao_scu,max_delays_ns,13.75
davao_scu,period_ns,1.25
davao_scu,power_mw,109.395
davao_scu,setup_slack_ns,0.020323
davao_scu,synth_cells,127105
davao_scu,timed_endpoints,70288
davao_scu,wire_length_um,1.4237e+06
