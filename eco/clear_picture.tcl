# Picture of the ECO'd partition

set level ec_pair
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.cfg.tcl

# Read views and the routed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $extra_lefs {
  read_lef $lef
}
read_def $build/final.def

# Show cells and macros, without wires and straps
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.22 {*}$options $::env(PICTURE_PNG)
puts "clear picture: wrote $::env(PICTURE_PNG)"
