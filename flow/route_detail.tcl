# Detailed route

set stage_input route_global
source flow/setup.tcl

step "detailed route"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $build/route_detail_drc.rpt -verbose 1

# Count the markers left by the router
step "routing checks"
if {![file exists $build/route_detail_drc.rpt]} {
  error "route_detail: the router wrote no violation report"
}
set report [open $build/route_detail_drc.rpt]
set text [read $report]
close $report
set markers [regexp -all -line {^\s*violation type:} $text]
if {$markers == 0 && [string trim $text] ne ""} {
  error "route_detail: no marker could be read from the violation report"
}
puts "  $markers DRC markers"
set antenna_nets [check_antennas -report_file $build/route_detail_antennas.rpt]
puts "  $antenna_nets nets break the antenna rules"
report_wire_length -summary
report_design_area

set summary [open $build/route_detail.summary w]
puts $summary "stage route_detail"
puts $summary "drc_markers $markers"
puts $summary "antenna_nets $antenna_nets"
close $summary

write_db $build/route_detail.odb
write_def $build/route_detail.def
step "wrote $build/route_detail.odb"
