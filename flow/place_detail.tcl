# Detailed placement

set stage_input scan_stitch
source flow/setup.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

source flow/test_trees.tcl

# Buffer the ports other than the test controls
# Keep the test controls under case analysis here, so that buffer_ports leaves them to their own trees.
step "port buffers"
buffer_ports -inputs -outputs
detailed_placement
puts "  [llength [get_cells -quiet input*]] input and [llength [get_cells -quiet output*]] output buffers"

# Repair slew and load on the placed wires
# Free the test controls for the repair, since sign-off holds their loads to the slew limit in every mode.
step "repair design"
set test_controls [get_ports $test_trees]
estimate_parasitics -placement
unset_case_analysis $test_controls
report_test_trees "built"
repair_design
set_case_analysis 0 $test_controls
detailed_placement

# Repair setup
step "repair timing"
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# Report placed timing, with ideal clocks
step "placed timing"
estimate_parasitics -placement
unset_case_analysis $test_controls
report_test_trees "placed"
set_case_analysis 0 $test_controls
report_design_area
report_checks -path_delay max -group_path_count 20 -fields {fanout} > $build/place_detail_paths.rpt
report_checks -path_delay min -group_path_count 5 > $build/place_detail_hold.rpt
write_summary place_detail

write_db $build/place_detail.odb
write_def $build/place_detail.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/place_detail.v
step "wrote $build/place_detail.odb"
