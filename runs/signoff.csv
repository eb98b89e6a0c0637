name,figure,value
cfm_port,bench_accepted_words_per_cycle,1
cfm_port,bench_cycles,13306
cfm_port,cell_area_um2,3260.1
cfm_port,core_area_um2,5011.32
cfm_port,die_area_um2,5341.18
cfm_port,excepted_endpoints,446
cfm_port,exceptions,17
cfm_port,hold_slack_ns,0.008282
cfm_port,max_delays_ns,0.8
cfm_port,period_ns,1
cfm_port,power_mw,7.51563
cfm_port,setup_slack_ns,0.01177
cfm_port,synth_cells,17838
cfm_port,timed_endpoints,16944
cfm_port,wire_length_um,120167
cfm_top,bench_accepted_words_per_cycle,1
cfm_top,bench_cycles,13306
cfm_top,cell_area_um2,3152.66
cfm_top,core_area_um2,55631.7
cfm_top,die_area_um2,57730.3
cfm_top,excepted_endpoints,300
cfm_top,exceptions,15
cfm_top,hold_slack_ns,0.009746
cfm_top,max_delays_ns,0.8
cfm_top,period_ns,1
cfm_top,power_mw,75.2134
cfm_top,setup_slack_ns,0.03902
cfm_top,synth_cells,9096
cfm_top,timed_endpoints,18486
cfm_top,wire_length_um,300721
