name,figure,value
scu,bench_cycles,3168
scu,bench_hit_pairs_per_kcycle,1000
scu,cell_area_um2,9846.34
scu,core_area_um2,23936.6
scu,die_area_um2,24623.4
scu,excepted_endpoints,786
scu,exceptions,18
scu,hold_slack_ns,0.001207
scu,max_delays_ns,11
scu,period_ns,1
scu,power_mw,82.678
scu,setup_slack_ns,0.003633
scu,synth_cells,51757
scu,timed_endpoints,48836
scu,wire_length_um,446754
scu_8533,bench_cycles,3210
scu_8533,bench_hit_pairs_per_kcycle,1000
scu_8533,cell_area_um2,10419.6
scu_8533,core_area_um2,23936.6
scu_8533,die_area_um2,24623.4
scu_8533,excepted_endpoints,786
scu_8533,exceptions,18
scu_8533,hold_slack_ns,0.015106
scu_8533,max_delays_ns,10.9375
scu_8533,period_ns,0.9375
scu_8533,power_mw,88.3786
scu_8533,setup_slack_ns,0.009547
scu_8533,synth_cells,51757
scu_8533,timed_endpoints,48836
scu_8533,wire_length_um,477731
scu_8533_rec,bench_cycles,3210
scu_8533_rec,bench_hit_pairs_per_kcycle,1000
scu_8533_rec,cell_area_um2,9832.72
scu_8533_rec,core_area_um2,23936.6
scu_8533_rec,die_area_um2,24623.4
scu_8533_rec,excepted_endpoints,786
scu_8533_rec,exceptions,18
scu_8533_rec,hold_slack_ns,0.005113
scu_8533_rec,max_delays_ns,10.9375
scu_8533_rec,period_ns,0.9375
scu_8533_rec,power_mw,87.7504
scu_8533_rec,setup_slack_ns,0.005225
scu_8533_rec,synth_cells,51757
scu_8533_rec,timed_endpoints,48836
scu_8533_rec,wire_length_um,459649
scu_8533_vt,bench_cycles,3210
scu_8533_vt,bench_hit_pairs_per_kcycle,1000
scu_8533_vt,cell_area_um2,10419.6
scu_8533_vt,core_area_um2,23936.6
scu_8533_vt,die_area_um2,24623.4
scu_8533_vt,excepted_endpoints,786
scu_8533_vt,exceptions,18
scu_8533_vt,hold_slack_ns,0.015012
scu_8533_vt,max_delays_ns,10.9375
scu_8533_vt,period_ns,0.9375
scu_8533_vt,power_mw,88.2355
scu_8533_vt,setup_slack_ns,0.005187
scu_8533_vt,synth_cells,51757
scu_8533_vt,timed_endpoints,48836
scu_8533_vt,wire_length_um,477731
scu_eco1,bench_cycles,3344
scu_eco1,bench_hit_pairs_per_kcycle,1000
scu_eco1,cell_area_um2,9982.75
scu_eco1,core_area_um2,23936.6
scu_eco1,die_area_um2,24623.4
scu_eco1,excepted_endpoints,1362
scu_eco1,exceptions,18
scu_eco1,hold_slack_ns,0.007037
scu_eco1,max_delays_ns,11
scu_eco1,period_ns,1
scu_eco1,power_mw,82.6071
scu_eco1,setup_slack_ns,0.005101
scu_eco1,synth_cells,52542
scu_eco1,timed_endpoints,49420
scu_eco1,wire_length_um,480114
scu_vt,bench_cycles,3168
scu_vt,bench_hit_pairs_per_kcycle,1000
scu_vt,cell_area_um2,9846.34
scu_vt,core_area_um2,23936.6
scu_vt,die_area_um2,24623.4
scu_vt,excepted_endpoints,786
scu_vt,exceptions,18
scu_vt,hold_slack_ns,0.002024
scu_vt,max_delays_ns,11
scu_vt,period_ns,1
scu_vt,power_mw,82.5741
scu_vt,setup_slack_ns,0.003917
scu_vt,synth_cells,51757
scu_vt,timed_endpoints,48836
scu_vt,wire_length_um,446754
