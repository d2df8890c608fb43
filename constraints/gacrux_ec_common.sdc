# gacrux_ec constraints

# Clocks
if {$constraint_mode eq "shift"} {
    set clk_period 10000.0
} else {
    set clk_period 833.333
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period 40000.0 [get_ports tck]
set_clock_uncertainty -setup 25 [get_clocks {clk tck}]
set_clock_uncertainty -hold 8 [get_clocks {clk tck}]

# Test controls
if {$constraint_mode eq "shift"} {
    # Hold test_mode on so that every clock gate is open, and leave scan_en free so that shift and capture are both timed.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Hold scan and test mode off at speed, so that only the mission and BIST paths are timed.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# BIST select
if {$constraint_mode eq "bist"} {
    # Hold every partition's SRAMs under BIST, which the functional mode leaves free, so that the collars are timed with their muxes set.
    set_case_analysis 1 [get_pins u_pair*/bist_sel]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Budgets at speed, or 40% of the shift period
if {$constraint_mode eq "shift"} {
    set shift_budget [expr {0.4 * $clk_period}]
    set afe_budget $shift_budget
    set ec_budget $shift_budget
    set err_budget $shift_budget
    set tx_budget $shift_budget
    set cfg_budget $shift_budget
} else {
    set afe_budget 300
    set ec_budget 330
    set err_budget 440
    set tx_budget 375
    set cfg_budget 450
}
set test_budget [expr {0.4 * $clk_period}]
set tck_chain_budget [expr {0.4 * 40000.0}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West, receive DSP
set afe_ports [get_ports {afe_sample[*] afe_valid[*]}]
set_input_delay {*}$outside -max $afe_budget $afe_ports
set_input_delay {*}$outside -min 0 $afe_ports
set ec_ports [get_ports {ec_sample[*] ec_valid[*]}]
set_output_delay {*}$outside -max $ec_budget $ec_ports
set_output_delay {*}$outside -min 0 $ec_ports
set err_ports [get_ports {err_sample[*] err_valid[*]}]
set_input_delay {*}$outside -max $err_budget $err_ports
set_input_delay {*}$outside -min 0 $err_ports

# East, PCS
set tx_ports [get_ports {tx_symbol[*] tx_valid[*]}]
set_input_delay {*}$outside -max $tx_budget $tx_ports
set_input_delay {*}$outside -min 0 $tx_ports

# North, management
set cfg_inputs [get_ports {cfg_in_data[*] cfg_in_last cfg_in_valid cfg_out_ready}]
set_input_delay {*}$outside -max $cfg_budget $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_in_ready cfg_out_data[*] cfg_out_last cfg_out_valid}]
set_output_delay {*}$outside -max $cfg_budget $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# North, scan and test
# Chain 33 runs on tck, so its pins are timed against tck.
set test_inputs [get_ports {scan_en test_mode scan_in[32:0]}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set test_outputs [get_ports {scan_out[32:0]}]
set_output_delay {*}$outside -max $test_budget $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
set tck_outside [at_mean_arrival tck]
set_input_delay {*}$tck_outside -max $tck_chain_budget [get_ports {scan_in[33]}]
set_input_delay {*}$tck_outside -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$tck_outside -max $tck_chain_budget [get_ports {scan_out[33]}]
set_output_delay {*}$tck_outside -min 0 [get_ports {scan_out[33]}]

# North, TAP against the tck pin
set_input_delay -clock tck -max 10000 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 10000 [get_ports tdo]
set_output_delay -clock tck -min 0 [get_ports tdo]

# Reset synchronizers
# rst_n and trst_n are asynchronous to both clocks and enter through two-flop synchronizers, so their wires are bounded to one clk period and not checked for hold.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_reset.u_sync_clk.first*/D}] 833.333
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_reset.u_sync_clk.first*/D}]
set_max_delay -ignore_clock_latency -from [get_ports trst_n] -to [get_pins {u_reset.u_sync_tck.first*/D}] 833.333
set_false_path -hold -from [get_ports trst_n] -to [get_pins {u_reset.u_sync_tck.first*/D}]

# BIST request and instruction load into clk
# The TAP's request and its instruction-load flag reach clk only through their two-flop synchronizers, so each path is bounded to one clk period and not checked for hold.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_pins {u_bist.u_sync_request.first*/D}] 833.333
set_false_path -hold -from [get_clocks tck] -to [get_pins {u_bist.u_sync_request.first*/D}]
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_pins {u_bist.u_sync_instruction.first*/D}] 833.333
set_false_path -hold -from [get_clocks tck] -to [get_pins {u_bist.u_sync_instruction.first*/D}]

# BIST status into tck
# Each status bit reaches tck through its own two-flop synchronizer, and one clk period bounds the skew between the bits.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_tap.g_status*u_sync.first*/D}] 833.333
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_tap.g_status*u_sync.first*/D}]
