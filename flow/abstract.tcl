# Partition abstract

# Time the views from the common constraints alone, because a driving cell on clk would be counted into every arc
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set view_sdc [open $build/abstract.sdc w]
puts $view_sdc "set constraint_mode func"
puts $view_sdc "source [file normalize constraints/${level}_common.sdc]"
close $view_sdc
set ::env(SDC_FILE) $build/abstract.sdc

set stage_input final
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

step "timing view $corner"
# Read the written SPEF back, since the timer gives the extractor's in-session annotation no wire delay
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/abstract_$corner.spef
read_spef $build/abstract_$corner.spef
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib

if {$corner eq "SS"} {
  step "abstract LEF"
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
step "wrote the $corner view"
