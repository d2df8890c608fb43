# Global route

set stage_input cts
source flow/setup.tcl

# List a corner's Liberty files
proc corner_libraries {name} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group date} $::lib_date {
      set lib $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${name}_nldm_$date.lib
      if {![file exists $lib]} {
        set lib $lib.gz
      }
      lappend files $lib
    }
  }
  return [concat $files [dict get $::extra_libs $name]]
}

# Read FF now, since no library can be read once scenes are defined
set repair_corners {SS FF}
step "corners $repair_corners"
foreach lib [corner_libraries FF] {
  read_liberty $lib
}
foreach name $repair_corners {
  define_scene $name -mode default -liberty [corner_libraries $name]
}

# Budget the ports from the tree's mean arrival
step "constraints with the built tree"
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Cut M2 and M3 most, where the pins are reached, to spread the wires around the crowded gcells by (66, 65) um
step "global route"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M6 0.1
global_route -congestion_report_file $build/route_global_congestion.rpt -verbose

step "antennas"
repair_antennas
set antenna_nets [check_antennas -report_file $build/route_global_antennas.rpt]
puts "  $antenna_nets nets break the antenna rules"

# Repair on the routed wires, where long top-level nets come out slower than the placement estimate
# Free the test controls for hold, as at the clock tree, so that shift paths keep their hold buffers.
step "repair on global routes"
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -repair_tns 100
set test_controls [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_controls
repair_timing -hold -hold_margin 6
set_case_analysis 0 $test_controls
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_global_incremental.rpt

# Route every net again after the repairs
# The incremental routes after the hold pass can take a short net near the crowded spine centre on a long detour,
# which leaves its small driver far too slow. A full route shares the tracks out afresh.
step "global route after the repairs"
global_route -congestion_report_file $build/route_global_repaired.rpt

step "global route timing"
estimate_parasitics -global_routing
foreach name $repair_corners {
  puts [format "  routed %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $name \
    [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
    [sta::worst_slack -min -scene $name] [sta::total_negative_slack -min -scene $name]]
  report_checks -path_delay max -scenes $name -group_path_count 20 -fields {fanout} > $build/route_global_paths_$name.rpt
  report_checks -path_delay min -scenes $name -group_path_count 20 > $build/route_global_hold_$name.rpt
}
report_design_area
write_summary route_global

# Stop ahead of detailed routing where timing misses by over 1% of the period, or by a level's own bar
# ROUTE_SLACK_LIMIT (ps) lowers the bar for a trial that only has to reach the later stages.
set limit [expr {-0.01 * [get_property [get_clocks clk] period]}]
if {[info exists route_slack_limit]} {
  set limit $route_slack_limit
}
if {[info exists ::env(ROUTE_SLACK_LIMIT)]} {
  set limit $::env(ROUTE_SLACK_LIMIT)
  puts "  trial: detailed routing allowed down to $limit ps"
}
foreach name $repair_corners {
  foreach side {max min} {
    if {[sta::worst_slack -$side -scene $name] < $limit} {
      error "route_global: $side slack at $name is under $limit ps, so detailed routing would not pay"
    }
  }
}

write_db $build/route_global.odb
step "wrote $build/route_global.odb"
