name,figure,value
taranto_dsa,bench_cycles,12252
taranto_dsa,bench_sustained_pct,94
taranto_dsa,cell_area_um2,8031.01
taranto_dsa,core_area_um2,26210.8
taranto_dsa,die_area_um2,26958.4
taranto_dsa,excepted_endpoints,8148
taranto_dsa,exceptions,16
taranto_dsa,hold_slack_ns,0.006273
taranto_dsa,max_delays_ns,1
taranto_dsa,patch_nets,38
taranto_dsa,period_ns,1
taranto_dsa,power_mw,73.2794
taranto_dsa,setup_slack_ns,0.056335
taranto_dsa,synth_cells,37953
taranto_dsa,timed_endpoints,50938
taranto_dsa,wire_length_um,466182
taranto_dsa_1100,bench_cycles,12251
taranto_dsa_1100,bench_sustained_pct,94
taranto_dsa_1100,cell_area_um2,8160.78
taranto_dsa_1100,core_area_um2,26210.8
taranto_dsa_1100,die_area_um2,26958.4
taranto_dsa_1100,excepted_endpoints,8148
taranto_dsa_1100,exceptions,16
taranto_dsa_1100,hold_slack_ns,0.007131
taranto_dsa_1100,max_delays_ns,0.909
taranto_dsa_1100,period_ns,0.909
taranto_dsa_1100,power_mw,81.0089
taranto_dsa_1100,setup_slack_ns,0.055614
taranto_dsa_1100,synth_cells,38281
taranto_dsa_1100,timed_endpoints,50938
taranto_dsa_1100,wire_length_um,463706
