# Final layout

set stage_input fill
source flow/setup.tcl

# Write the hand-off before extraction, which drops the router's patches
step "final database"
write_db $build/final.odb
write_def $build/final.def
# Leave out fillers and taps
set physical [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  expr {[regexp {^(FILLER|TAPCELL)} $master] ? $master : [continue]}
}]]
write_verilog -remove_cells $physical $build/final.v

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

set timing_corners {SS FF}
step "corners $timing_corners"
foreach lib [corner_libraries FF] {
  read_liberty $lib
}
foreach name $timing_corners {
  define_scene $name -mode default -liberty [corner_libraries $name]
}

step "constraints with the built tree"
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

step "extracted timing"
# Time the written SPEF, as sign-off does, since the timer gives the in-session annotation no wire delay
# Read the constraints again on the extracted wires, so that the port budgets count from the mean arrival there.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set summary [open $build/final.summary w]
puts $summary "stage final"
foreach name $timing_corners {
  set setup [sta::worst_slack -max -scene $name]
  set total [sta::total_negative_slack -max -scene $name]
  set hold [sta::worst_slack -min -scene $name]
  puts [format "  extracted %s: setup WNS %.1f TNS %.1f, hold WNS %.1f" $name $setup $total $hold]
  puts $summary [format "wns_%s_ps %.1f" $name $setup]
  puts $summary [format "tns_%s_ps %.1f" $name $total]
  puts $summary [format "hold_%s_ps %.1f" $name $hold]
  report_checks -path_delay max -scenes $name -group_path_count 20 -fields {fanout} > $build/final_paths_$name.rpt
  report_checks -path_delay min -scenes $name -group_path_count 20 > $build/final_hold_$name.rpt
}

# Check hold with the test controls free
step "hold with scan_en and test_mode free"
unset_case_analysis [get_ports {scan_en test_mode}]
foreach name $timing_corners {
  set hold [sta::worst_slack -min -scene $name]
  puts [format "  extracted %s, test controls free: hold WNS %.1f" $name $hold]
  puts $summary [format "hold_free_%s_ps %.1f" $name $hold]
  report_checks -path_delay min -scenes $name -group_path_count 20 > $build/final_hold_free_$name.rpt
}
close $summary
step "wrote $build/final.odb"
