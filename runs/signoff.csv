name,figure,value
valance_irt,bench_bridge_cycles,5
valance_irt,bench_commit_cycles,11
valance_irt,cell_area_um2,2.05338e+06
valance_irt,core_area_um2,5.122e+06
valance_irt,die_area_um2,5.23197e+06
valance_irt,excepted_endpoints,762
valance_irt,exceptions,20
valance_irt,hold_slack_ns,0.107659
valance_irt,max_delays_ns,8
valance_irt,period_ns,8
valance_irt,power_mw,56.573
valance_irt,setup_slack_ns,0.413325
valance_irt,synth_cells,69819
valance_irt,timed_endpoints,114076
valance_irt,wire_length_um,7.51917e+06
