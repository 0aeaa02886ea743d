name,figure,value
valance_irt,bench_bridge_cycles,5
valance_irt,bench_commit_cycles,11
valance_irt,cell_area_um2,2.07164e+06
valance_irt,core_area_um2,5.122e+06
valance_irt,die_area_um2,5.23197e+06
valance_irt,excepted_endpoints,768
valance_irt,exceptions,20
valance_irt,hold_slack_ns,0.107893
valance_irt,max_delays_ns,8
valance_irt,period_ns,8
valance_irt,power_mw,56.7228
valance_irt,setup_slack_ns,0.543945
valance_irt,synth_cells,72128
valance_irt,timed_endpoints,115164
valance_irt,wire_length_um,7.61971e+06
valance_irt-eco,bench_bridge_cycles,5
valance_irt-eco,bench_commit_cycles,11
valance_irt-eco,cell_area_um2,2.05338e+06
valance_irt-eco,core_area_um2,5.122e+06
valance_irt-eco,die_area_um2,5.23197e+06
valance_irt-eco,excepted_endpoints,762
valance_irt-eco,exceptions,20
valance_irt-eco,hold_slack_ns,0.107659
valance_irt-eco,max_delays_ns,8
valance_irt-eco,period_ns,8
valance_irt-eco,power_mw,56.5908
valance_irt-eco,setup_slack_ns,0.40311
valance_irt-eco,synth_cells,69894
valance_irt-eco,timed_endpoints,114088
valance_irt-eco,wire_length_um,7.52274e+06
