# Global placement

set stage_input scan_swap
source flow/setup.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

step "global placement"
global_placement -timing_driven -density $place_density

# Report placed timing, with ideal clocks
step "placed timing"
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 20 -fields {fanout} > $build/place_global_paths.rpt
write_summary place_global

write_db $build/place_global.odb
step "wrote $build/place_global.odb"
