name,figure,value
ec_pair,bench_cycles_per_sample,6
ec_pair,bench_echo_latency_cycles,13
ec_pair,bench_idle_from_ns,4409
ec_pair,bench_idle_to_ns,11730
ec_pair,bench_lms_residual_db,-9.9
ec_pair,bench_workload_from_ns,1838
ec_pair,bench_workload_to_ns,26928
ec_pair,cell_area_um2,4553.64
ec_pair,core_area_um2,10064.3
ec_pair,die_area_um2,14090.4
ec_pair,excepted_endpoints,0
ec_pair,exceptions,4
ec_pair,hold_slack_ns,0.008388
ec_pair,period_ns,0.833333
ec_pair,power_mw,23.0792
ec_pair,setup_slack_ns,0.023573
ec_pair,synth_cells,28942
ec_pair,timed_endpoints,34838
ec_pair,wire_length_um,188558
ec_pair-clear,bench_clear_cycles,36
ec_pair-clear,bench_clear_pin_cycles,36
ec_pair-clear,bench_cycles_per_sample,6
ec_pair-clear,bench_echo_latency_cycles,13
ec_pair-clear,bench_idle_from_ns,4409
ec_pair-clear,bench_idle_to_ns,11730
ec_pair-clear,bench_lms_residual_db,-9.9
ec_pair-clear,bench_workload_from_ns,1838
ec_pair-clear,bench_workload_to_ns,26928
ec_pair-clear,cell_area_um2,4560.68
ec_pair-clear,core_area_um2,10064.3
ec_pair-clear,die_area_um2,14090.4
ec_pair-clear,excepted_endpoints,0
ec_pair-clear,exceptions,4
ec_pair-clear,hold_slack_ns,0.008387
ec_pair-clear,period_ns,0.833333
ec_pair-clear,power_mw,23.0955
ec_pair-clear,setup_slack_ns,0.023435
ec_pair-clear,synth_cells,28151
ec_pair-clear,timed_endpoints,34872
ec_pair-clear,wire_length_um,189179
ec_pair-fix,bench_clear_cycles,36
ec_pair-fix,bench_clear_pin_cycles,36
ec_pair-fix,bench_cycles_per_sample,6
ec_pair-fix,bench_echo_latency_cycles,13
ec_pair-fix,bench_idle_from_ns,4409
ec_pair-fix,bench_idle_to_ns,11730
ec_pair-fix,bench_lms_residual_db,-9.9
ec_pair-fix,bench_workload_from_ns,1838
ec_pair-fix,bench_workload_to_ns,26928
ec_pair-fix,cell_area_um2,4596.75
ec_pair-fix,core_area_um2,10064.3
ec_pair-fix,die_area_um2,14090.4
ec_pair-fix,excepted_endpoints,0
ec_pair-fix,exceptions,4
ec_pair-fix,hold_slack_ns,0.013262
ec_pair-fix,period_ns,0.833333
ec_pair-fix,power_mw,22.9824
ec_pair-fix,setup_slack_ns,0.013137
ec_pair-fix,synth_cells,28701
ec_pair-fix,timed_endpoints,35755
ec_pair-fix,wire_length_um,189019
ec_pair-mend,bench_clear_cycles,36
ec_pair-mend,bench_clear_pin_cycles,36
ec_pair-mend,bench_cycles_per_sample,6
ec_pair-mend,bench_echo_latency_cycles,13
ec_pair-mend,bench_idle_from_ns,4409
ec_pair-mend,bench_idle_to_ns,11730
ec_pair-mend,bench_lms_residual_db,-9.9
ec_pair-mend,bench_workload_from_ns,1838
ec_pair-mend,bench_workload_to_ns,26928
ec_pair-mend,cell_area_um2,4594.92
ec_pair-mend,core_area_um2,10064.3
ec_pair-mend,die_area_um2,14090.4
ec_pair-mend,excepted_endpoints,0
ec_pair-mend,exceptions,4
ec_pair-mend,hold_slack_ns,0.010028
ec_pair-mend,period_ns,0.833333
ec_pair-mend,power_mw,22.8511
ec_pair-mend,setup_slack_ns,0.013906
ec_pair-mend,synth_cells,28013
ec_pair-mend,timed_endpoints,35797
ec_pair-mend,wire_length_um,187763
gacrux_ec,bench_cycles_per_sample,6
gacrux_ec,bench_echo_latency_cycles,13
gacrux_ec,bench_idle_from_ns,4409
gacrux_ec,bench_idle_to_ns,11730
gacrux_ec,bench_lms_residual_db,-9.9
gacrux_ec,bench_workload_from_ns,1838
gacrux_ec,bench_workload_to_ns,26928
gacrux_ec,cell_area_um2,1678.81
gacrux_ec,core_area_um2,147055
gacrux_ec,die_area_um2,147055
gacrux_ec,excepted_endpoints,126
gacrux_ec,exceptions,12
gacrux_ec,hold_slack_ns,0.012196
gacrux_ec,max_delays_ns,0.833333
gacrux_ec,period_ns,0.833333
gacrux_ec,power_mw,187.313
gacrux_ec,setup_slack_ns,0.021385
gacrux_ec,synth_cells,6648
gacrux_ec,timed_endpoints,18649
gacrux_ec,wire_length_um,303545
gacrux_ec-clear,bench_clear_cycles,36
gacrux_ec-clear,bench_clear_pin_cycles,36
gacrux_ec-clear,bench_cycles_per_sample,6
gacrux_ec-clear,bench_echo_latency_cycles,13
gacrux_ec-clear,bench_idle_from_ns,4409
gacrux_ec-clear,bench_idle_to_ns,11730
gacrux_ec-clear,bench_lms_residual_db,-9.9
gacrux_ec-clear,bench_workload_from_ns,1838
gacrux_ec-clear,bench_workload_to_ns,26928
gacrux_ec-clear,cell_area_um2,1678.81
gacrux_ec-clear,core_area_um2,147055
gacrux_ec-clear,die_area_um2,147055
gacrux_ec-clear,excepted_endpoints,126
gacrux_ec-clear,exceptions,12
gacrux_ec-clear,hold_slack_ns,0.012196
gacrux_ec-clear,max_delays_ns,0.833333
gacrux_ec-clear,period_ns,0.833333
gacrux_ec-clear,power_mw,187.444
gacrux_ec-clear,setup_slack_ns,0.021385
gacrux_ec-clear,synth_cells,6648
gacrux_ec-clear,timed_endpoints,18649
gacrux_ec-clear,wire_length_um,303545
gacrux_ec-fix,bench_clear_cycles,36
gacrux_ec-fix,bench_clear_pin_cycles,36
gacrux_ec-fix,bench_cycles_per_sample,6
gacrux_ec-fix,bench_echo_latency_cycles,13
gacrux_ec-fix,bench_idle_from_ns,4409
gacrux_ec-fix,bench_idle_to_ns,11730
gacrux_ec-fix,bench_lms_residual_db,-9.9
gacrux_ec-fix,bench_workload_from_ns,1838
gacrux_ec-fix,bench_workload_to_ns,26928
gacrux_ec-fix,cell_area_um2,1669.42
gacrux_ec-fix,core_area_um2,147055
gacrux_ec-fix,die_area_um2,147055
gacrux_ec-fix,excepted_endpoints,132
gacrux_ec-fix,exceptions,14
gacrux_ec-fix,hold_slack_ns,0.0086
gacrux_ec-fix,max_delays_ns,0.833333
gacrux_ec-fix,period_ns,0.833333
gacrux_ec-fix,power_mw,186.433
gacrux_ec-fix,setup_slack_ns,0.020185
gacrux_ec-fix,synth_cells,6616
gacrux_ec-fix,timed_endpoints,18684
gacrux_ec-fix,wire_length_um,304493
gacrux_ec-mend,bench_clear_cycles,36
gacrux_ec-mend,bench_clear_pin_cycles,36
gacrux_ec-mend,bench_cycles_per_sample,6
gacrux_ec-mend,bench_echo_latency_cycles,13
gacrux_ec-mend,bench_idle_from_ns,4409
gacrux_ec-mend,bench_idle_to_ns,11730
gacrux_ec-mend,bench_lms_residual_db,-9.9
gacrux_ec-mend,bench_workload_from_ns,1838
gacrux_ec-mend,bench_workload_to_ns,26928
gacrux_ec-mend,cell_area_um2,1758.06
gacrux_ec-mend,core_area_um2,147055
gacrux_ec-mend,die_area_um2,147055
gacrux_ec-mend,excepted_endpoints,132
gacrux_ec-mend,exceptions,14
gacrux_ec-mend,hold_slack_ns,0.011048
gacrux_ec-mend,max_delays_ns,0.833333
gacrux_ec-mend,period_ns,0.833333
gacrux_ec-mend,power_mw,185.821
gacrux_ec-mend,setup_slack_ns,0.009396
gacrux_ec-mend,synth_cells,6616
gacrux_ec-mend,timed_endpoints,18684
gacrux_ec-mend,wire_length_um,303916
