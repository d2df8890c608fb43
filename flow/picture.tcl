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

# Show cells, macros and the pin layers, without supply straps, signal wires and the blocks' obstructions
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
set pin_layers [expr {$level eq "ec_pair" ? {M5} : {M3 M4 M5}}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  if {$layer ni $pin_layers} {
    lappend options -display_option [list Layers/$layer false]
  }
}

# Draw at 0.22 um a pixel at the partition and 0.25 um at the top, since a cell row must cover a pixel to be drawn
set die [[ord::get_db_block] getDieArea]
set resolution [expr {$level eq "ec_pair" ? 0.22 : 0.25}]
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
puts [format "picture: wrote %s, %.0f x %.0f um at %.2f um a pixel" $::env(PICTURE_PNG) \
  [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}] $resolution]
