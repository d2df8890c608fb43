# Partition abstract

# Leave out the driving cells, which the timing model would count into every arc
rename set_driving_cell ""
proc set_driving_cell {args} {}

set stage_input place_detail
source flow/setup.tcl

step "timing view $corner"
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib

if {$corner eq "SS"} {
  step "abstract LEF"
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
step "wrote the $corner view"
