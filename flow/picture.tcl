# Layout picture

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.cfg.tcl

# Read views and the placed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $extra_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show macros, pins and the placement density, without the supply straps and the cells' own shapes
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Placement Density" true]]
foreach layer {M1 M2 M3 M4 M6 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  lappend options -display_option [list Layers/$layer false]
}

# Draw at 0.3 um a pixel or coarser, which keeps the file small
set die [[ord::get_db_block] getDieArea]
set resolution [expr {max(0.3, [$die dx] / 1000.0 / 1000)}]
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
