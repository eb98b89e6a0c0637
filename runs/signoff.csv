name,figure,value
cfm_port,bench_accepted_words_per_cycle,1
cfm_port,bench_cycles,13336
cfm_port,cell_area_um2,3249.66
cfm_port,core_area_um2,5011.32
cfm_port,die_area_um2,5341.18
cfm_port,excepted_endpoints,446
cfm_port,exceptions,17
cfm_port,hold_slack_ns,0.008796
cfm_port,max_delays_ns,0.8
cfm_port,period_ns,1
cfm_port,power_mw,7.55211
cfm_port,setup_slack_ns,0.012333
cfm_port,synth_cells,17755
cfm_port,timed_endpoints,16940
cfm_port,wire_length_um,121965
cfm_port_rel12,bench_accepted_words_per_cycle,1
cfm_port_rel12,bench_cycles,13336
cfm_port_rel12,cell_area_um2,3249.66
cfm_port_rel12,core_area_um2,5011.32
cfm_port_rel12,die_area_um2,5341.18
cfm_port_rel12,excepted_endpoints,446
cfm_port_rel12,exceptions,17
cfm_port_rel12,hold_slack_ns,0.008796
cfm_port_rel12,max_delays_ns,0.8
cfm_port_rel12,period_ns,1
cfm_port_rel12,power_mw,7.55243
cfm_port_rel12,setup_slack_ns,0.012333
cfm_port_rel12,synth_cells,17671
cfm_port_rel12,timed_endpoints,16942
cfm_port_rel12,wire_length_um,122061
cfm_top,bench_accepted_words_per_cycle,1
cfm_top,bench_cycles,13336
cfm_top,cell_area_um2,3191.78
cfm_top,core_area_um2,55631.7
cfm_top,die_area_um2,57730.3
cfm_top,excepted_endpoints,300
cfm_top,exceptions,15
cfm_top,hold_slack_ns,0.00789
cfm_top,max_delays_ns,0.8
cfm_top,period_ns,1
cfm_top,power_mw,75.4979
cfm_top,setup_slack_ns,0.040869
cfm_top,synth_cells,9111
cfm_top,timed_endpoints,18482
cfm_top,wire_length_um,299950
cfm_top_rel12,bench_accepted_words_per_cycle,1
cfm_top_rel12,bench_cycles,13336
cfm_top_rel12,cell_area_um2,3191.78
cfm_top_rel12,core_area_um2,55631.7
cfm_top_rel12,die_area_um2,57730.3
cfm_top_rel12,excepted_endpoints,300
cfm_top_rel12,exceptions,15
cfm_top_rel12,hold_slack_ns,0.00789
cfm_top_rel12,max_delays_ns,0.8
cfm_top_rel12,period_ns,1
cfm_top_rel12,power_mw,75.4992
cfm_top_rel12,setup_slack_ns,0.040869
cfm_top_rel12,synth_cells,9096
cfm_top_rel12,timed_endpoints,18484
cfm_top_rel12,wire_length_um,300295
