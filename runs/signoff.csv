name,figure,value
davao_scu,bench_cycles,15453
davao_scu,bench_mem_mbps,26690
davao_scu,cell_area_um2,16224.7
davao_scu,core_area_um2,37102.7
davao_scu,die_area_um2,38831.8
davao_scu,excepted_endpoints,752
davao_scu,exceptions,15
davao_scu,hold_slack_ns,0.010217
davao_scu,max_delays_ns,13.75
davao_scu,period_ns,1.25
davao_scu,power_mw,89.6678
davao_scu,setup_slack_ns,0.013805
davao_scu,synth_cells,107716
davao_scu,timed_endpoints,58920
davao_scu,wire_length_um,1.29883e+06
