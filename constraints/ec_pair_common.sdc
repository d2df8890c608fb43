# ec_pair constraints

# Clock
if {$constraint_mode eq "shift"} {
    set clk_period 10000.0
} else {
    set clk_period 833.333
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
    # Hold the SRAMs under BIST, which the functional mode leaves free, so that the collar is timed with its muxes set.
    set_case_analysis 1 [get_ports bist_sel]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM by corner
# The SRAM has a typical view only, so its delays and pin checks follow the kit cells' trend from TT, with 5% to spare and
# 10% at least. A session that times SS and FF together, as the flow's repair does, takes the late factors of SS and the
# early ones of FF.
if {[info exists ::SIGNOFF_CORNER]} {
    set sram_corner $::SIGNOFF_CORNER
} elseif {[info exists ::env(CORNER)]} {
    set sram_corner $::env(CORNER)
} else {
    set sram_corner SS+FF
}
lassign [dict get {
    SS    {1.47 0.90 1.43 1.36}
    TT    {1.10 0.90 1.10 1.10}
    FF    {1.10 0.71 1.10 1.10}
    SS+FF {1.47 0.71 1.43 1.10}
} $sram_corner] sram_late sram_early sram_setup sram_hold
set sram_cells [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay $sram_late $sram_cells
set_timing_derate -early -cell_delay $sram_early $sram_cells
# The timer scales setup checks by the late check derate and hold checks by the early one, so a longer hold takes a factor above 1.
set_timing_derate -late -cell_check $sram_setup $sram_cells
set_timing_derate -early -cell_check $sram_hold $sram_cells

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
if {$constraint_mode eq "shift"} {
    set port_budget [expr {0.4 * $clk_period}]
} else {
    # The spine registers sit within about 40 um of the pins, so 50 ps clock-to-Q and 60 ps of wire leave 250 ps with room for skew between the levels.
    set port_budget 250
}
set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $port_budget $outputs
set_output_delay {*}$outside -min 0 $outputs
