name,figure,value
ec_pair,bench_cycles_per_sample,6
ec_pair,bench_echo_latency_cycles,13
ec_pair,bench_idle_from_ns,4409
ec_pair,bench_idle_to_ns,11730
ec_pair,bench_lms_residual_db,-9.9
ec_pair,bench_workload_from_ns,1838
ec_pair,bench_workload_to_ns,26928
ec_pair,cell_area_um2,4419.71
ec_pair,core_area_um2,10002.1
ec_pair,die_area_um2,14026.7
ec_pair,excepted_endpoints,0
ec_pair,exceptions,4
ec_pair,hold_slack_ns,0.005472
ec_pair,period_ns,0.833333
ec_pair,power_mw,23.0539
ec_pair,setup_slack_ns,0.021577
ec_pair,synth_cells,27913
ec_pair,timed_endpoints,34796
ec_pair,wire_length_um,188311
