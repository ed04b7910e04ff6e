name,figure,value
taranto_dsa,bench_cycles,12252
taranto_dsa,bench_sustained_pct,94
taranto_dsa,cell_area_um2,8031.01
taranto_dsa,core_area_um2,26210.8
taranto_dsa,die_area_um2,26958.4
taranto_dsa,excepted_endpoints,8146
taranto_dsa,exceptions,16
taranto_dsa,hold_slack_ns,0.005971
taranto_dsa,max_delays_ns,1
taranto_dsa,period_ns,1
taranto_dsa,power_mw,73.2789
taranto_dsa,setup_slack_ns,0.056335
taranto_dsa,synth_cells,37684
taranto_dsa,timed_endpoints,50934
taranto_dsa,wire_length_um,465995
