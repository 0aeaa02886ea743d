name,figure,value
valance_irt,bench_bridge_cycles,5
valance_irt,bench_commit_cycles,11
valance_irt,cell_area_um2,2.03131e+06
valance_irt,core_area_um2,5.122e+06
valance_irt,die_area_um2,5.23197e+06
valance_irt,excepted_endpoints,762
valance_irt,exceptions,20
valance_irt,hold_slack_ns,0.107469
valance_irt,max_delays_ns,8
valance_irt,period_ns,8
valance_irt,power_mw,56.4949
valance_irt,setup_slack_ns,0.165485
valance_irt,synth_cells,69819
valance_irt,timed_endpoints,114052
valance_irt,wire_length_um,7.50208e+06
