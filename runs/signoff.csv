name,figure,value
taranto_dsa,bench_cycles,12252
taranto_dsa,bench_sustained_pct,94
taranto_dsa,cell_area_um2,8098.52
taranto_dsa,core_area_um2,26210.8
taranto_dsa,die_area_um2,26958.4
taranto_dsa,excepted_endpoints,8148
taranto_dsa,exceptions,16
taranto_dsa,hold_slack_ns,0.008443
taranto_dsa,max_delays_ns,1
taranto_dsa,period_ns,1
taranto_dsa,power_mw,46.6258
taranto_dsa,setup_slack_ns,0.057833
taranto_dsa,synth_cells,37985
taranto_dsa,timed_endpoints,50962
taranto_dsa,wire_length_um,472134
taranto_dsa_1100,bench_cycles,12251
taranto_dsa_1100,bench_sustained_pct,94
taranto_dsa_1100,cell_area_um2,8102.82
taranto_dsa_1100,core_area_um2,26210.8
taranto_dsa_1100,die_area_um2,26958.4
taranto_dsa_1100,excepted_endpoints,8148
taranto_dsa_1100,exceptions,16
taranto_dsa_1100,hold_slack_ns,0.007414
taranto_dsa_1100,max_delays_ns,0.909
taranto_dsa_1100,period_ns,0.909
taranto_dsa_1100,power_mw,51.2466
taranto_dsa_1100,setup_slack_ns,0.056759
taranto_dsa_1100,synth_cells,38583
taranto_dsa_1100,timed_endpoints,50962
taranto_dsa_1100,wire_length_um,468526
taranto_dsa_compact,bench_cycles,12252
taranto_dsa_compact,bench_sustained_pct,94
taranto_dsa_compact,cell_area_um2,8053.6
taranto_dsa_compact,core_area_um2,20831.9
taranto_dsa_compact,die_area_um2,21499.1
taranto_dsa_compact,die_aspect,2
taranto_dsa_compact,excepted_endpoints,8148
taranto_dsa_compact,exceptions,16
taranto_dsa_compact,hold_slack_ns,0.008521
taranto_dsa_compact,max_delays_ns,1
taranto_dsa_compact,period_ns,1
taranto_dsa_compact,power_mw,46.7717
taranto_dsa_compact,setup_slack_ns,0.053807
taranto_dsa_compact,synth_cells,37985
taranto_dsa_compact,timed_endpoints,50962
taranto_dsa_compact,wire_length_um,470806
taranto_dsa_parity,bench_cycles,12252
taranto_dsa_parity,bench_parity_detected_pct,100
taranto_dsa_parity,bench_sustained_pct,94
taranto_dsa_parity,cell_area_um2,8258.8
taranto_dsa_parity,core_area_um2,26210.8
taranto_dsa_parity,die_area_um2,26958.4
taranto_dsa_parity,die_aspect,2
taranto_dsa_parity,excepted_endpoints,8476
taranto_dsa_parity,exceptions,16
taranto_dsa_parity,hold_slack_ns,0.006051
taranto_dsa_parity,max_delays_ns,1
taranto_dsa_parity,period_ns,1
taranto_dsa_parity,power_mw,53.98
taranto_dsa_parity,setup_slack_ns,0.057819
taranto_dsa_parity,synth_cells,39010
taranto_dsa_parity,timed_endpoints,52394
taranto_dsa_parity,wire_length_um,509085
