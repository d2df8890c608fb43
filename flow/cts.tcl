# Clock tree

set stage_input place_detail
source flow/setup.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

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

# Read FF and TT now, since no library can be read once scenes are defined
set repair_corners {SS FF}
step "corners $repair_corners"
foreach lib [concat [corner_libraries FF] [corner_libraries TT]] {
  read_liberty $lib
}
foreach name $repair_corners {
  define_scene $name -mode default -liberty [corner_libraries $name]
}

# Report slack at each corner
proc report_corners {label} {
  foreach name $::repair_corners {
    puts [format "  %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $label $name \
      [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
      [sta::worst_slack -min -scene $name] [sta::total_negative_slack -min -scene $name]]
  }
}

# Measure clock latency and skew
proc clock_latency {scene} {
  sta::redirect_string_begin
  report_clock_latency -scenes $scene
  set text [sta::redirect_string_end]
  if {![regexp {([0-9.]+) +([0-9.]+) latency\s+([0-9.]+) skew} $text - early late skew]} {
    error "no clock latency in the report at $scene"
  }
  return [list $early $late $skew]
}

# Take the tree builder's own options from the tools folder
set tree_options {}
if {[file exists tools/cts_options.tcl]} {
  source tools/cts_options.tcl
}

# Run the top's trunk from the north pin down the channel between columns 1 and 2 to the spine centre
# Place the trunk buffers by hand and fix them, so that the clock keeps to the channel. The tree builder keeps them and
# balances everything below the spine buffer, gated branches included, against the partitions' latency from their views.
if {$level eq "gacrux_ec"} {
  step "clock trunk"
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Find the spine between the partition rows
  lassign [[$block findBTerm clk] getFirstPinLocation] - pin_x pin_y
  set south_top 0
  set north_bottom [[$block getDieArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box yMin] < $pin_y / 2} {
        set south_top [expr {max($south_top, [$box yMax])}]
      } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
      }
    }
  }
  set spine_y [expr {($south_top + $north_bottom) / 2}]

  # Chain three buffers from the pin to the spine centre
  # Name each net apart from its driver, because sign-off found no parasitics on nets that shared a buffer's name.
  set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set clock_net [$block findNet clk]
  set loads [$clock_net getITerms]
  set driver_net $clock_net
  set trunk_y [list [expr {$pin_y - 4 * $dbu}] [expr {($pin_y + $spine_y) / 2}] $spine_y]
  foreach name {clk_trunk_north clk_trunk_middle clk_trunk_spine} y $trunk_y {
    set inst [odb::dbInst_create $block $trunk_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $driver_net
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {int($pin_x - [$trunk_master getWidth] / 2)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set driver_net $net
  }

  # Move every clock load to the spine buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driver_net
  }

  # Legalize, then fix the trunk
  detailed_placement
  foreach name {clk_trunk_north clk_trunk_middle clk_trunk_spine} {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    puts [format "  %s at %.2f %.2f" $name {*}[lmap v [$inst getLocation] {expr {$v / double($dbu)}}]]
  }
  puts [format "  spine centre at y %.2f um, %d loads moved to %s" [expr {$spine_y / double($dbu)}] [llength $loads] [$driver_net getName]]
}

step "clock tree"
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L {*}$tree_options

detailed_placement
estimate_parasitics -placement

# Budget the ports from the tree's mean arrival
step "constraints with the built tree"
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the top's registers to the partitions' registers
# The tree builder takes each partition as one sink at its view's max_clock_tree_path (the late arrival of its latest
# register), which left the top's registers 33 ps ahead of the partitions' mean at SS. The port budgets count from the
# mean over every register, about 95% of them inside the partitions. A buffer is therefore added ahead of every clock
# gate and every register that no gate drives while the gap (at SS, midway between the view's min and max paths) is over
# half a stage. The gates move with their registers, so the gating checks keep their timing.
if {$level eq "gacrux_ec"} {
  step "balance the top's registers against the partitions"

  # Interpolate the partition's tree delay at a slew
  proc view_tree_latency {lib slew} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set total 0.0
    foreach side {min max} {
      set at [string first "timing_type : ${side}_clock_tree_path;" $text]
      if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)[^"]*"([^"]*)"} $text - template values]} {
        error "no ${side}_clock_tree_path in $lib"
      }
      regexp -start [string first "lu_table_template($template)" $text] {index_1\("([^"]*)"\)} $text - slews
      set slews [split $slews ,]
      set values [split $values ,]
      set i 0
      while {$i < [llength $slews] - 2 && $slew > [lindex $slews $i+1]} {
        incr i
      }
      lassign [lrange $slews $i $i+1] x0 x1
      lassign [lrange $values $i $i+1] y0 y1
      set total [expr {$total + $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    return [expr {$total / 2}]
  }

  # Measure the partition-to-top arrival gap at SS
  proc register_gap {} {
    set lib [lindex [dict get $::extra_libs SS] 0]
    set cells [get_cells -filter "ref_name == $::partition" *]
    set sum 0.0
    foreach cell $cells {
      set pin [get_pins [get_full_name $cell]/clk]
      with_output_to_variable text [list report_arrival -scene SS -digits 3 $pin]
      regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text - early late
      with_output_to_variable text [list report_slews -scenes SS $pin]
      set slew [tcl::mathfunc::max {*}[lmap {- value} [regexp -all -inline {:([0-9.]+)} $text] {set value}]]
      set sum [expr {$sum + ($early + $late) / 2 + [view_tree_latency $lib $slew]}]
    }
    set partition_mean [expr {$sum / [llength $cells]}]
    set top_mean [mean_clock_arrival clk SS]
    puts [format "  partition registers %.1f, top registers %.1f at SS" $partition_mean $top_mean]
    return [expr {$partition_mean - $top_mean}]
  }

  # Add a stage while the gap is over half of what the last stage took off, starting from 10 ps
  set least_gap 10.0
  set gap [register_gap]
  set delay_buffers {}
  for {set round 1} {$gap > $least_gap && $round <= 3} {incr round} {
    set gates [get_cells -filter "is_clock_gate" *]
    set behind_gates {}
    foreach pin [get_fanout -from [get_pins -of_objects $gates -filter "direction == output"] -endpoints_only] {
      dict set behind_gates [get_full_name $pin] 1
    }
    set leaves {}
    foreach pin [concat [all_registers -clock clk -clock_pins] [get_pins -of_objects $gates -filter "name == CLK"]] {
      set cell [get_cells -of_objects $pin]
      if {![get_property $cell is_macro] && ![dict exists $behind_gates [get_full_name $pin]]} {
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    dict for {net pins} $leaves {
      lappend delay_buffers [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
                               -buffer_name clk_delay -net_name clk_delay_net]
    }
    detailed_placement
    estimate_parasitics -placement
    set before $gap
    set gap [register_gap]
    set least_gap [expr {($before - $gap) / 2}]
    puts [format "  round %d: a buffer on %d nets, gap %.1f to %.1f ps" $round [dict size $leaves] $before $gap]
  }

  # Keep the delay buffers through the later repairs
  if {[llength $delay_buffers]} {
    set_dont_touch $delay_buffers
  }
}
report_corners "tree"
report_checks -path_delay max -group_path_count 20 -fields {fanout} > $build/cts_tree_paths.rpt

step "repair setup"
repair_timing -setup
detailed_placement
estimate_parasitics -placement
report_corners "setup repair"

# Pad hold by 6 ps, which flat timing of the top takes off a partition's paths
# Free the test controls for the repair, so that shift and capture paths from scan_en get hold buffers too.
step "repair hold"
set cells_before [llength [get_cells *]]
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
estimate_parasitics -placement
report_corners "test controls free"
repair_timing -hold -hold_margin 6
report_corners "test controls free, repaired"
set_case_analysis 0 $test_controls
set hold_cells [expr {[llength [get_cells *]] - $cells_before}]
puts "  hold repair added $hold_cells cells"
detailed_placement
improve_placement
check_placement -verbose

step "clock tree timing"
estimate_parasitics -placement
report_corners "final"
report_design_area
foreach name $repair_corners {
  lassign [clock_latency $name] early late skew
  puts "  clock latency $name $early to $late, skew $skew"
  report_checks -path_delay max -scenes $name -group_path_count 20 -fields {fanout} > $build/cts_paths_$name.rpt
  report_checks -path_delay min -scenes $name -group_path_count 20 > $build/cts_hold_$name.rpt
}
write_summary cts
set summary [open $build/cts.summary a]
puts $summary "hold_cells $hold_cells"
foreach name $repair_corners {
  lassign [clock_latency $name] early late skew
  puts $summary "latency_${name}_ps $early-$late"
  puts $summary "skew_${name}_ps $skew"
  puts $summary [format "wns_%s_ps %.1f" $name [sta::worst_slack -max -scene $name]]
  puts $summary [format "tns_%s_ps %.1f" $name [sta::total_negative_slack -max -scene $name]]
  puts $summary [format "hold_%s_ps %.1f" $name [sta::worst_slack -min -scene $name]]
}
close $summary

write_db $build/cts.odb
step "wrote $build/cts.odb"

# Report the tree at TT
step "tree at TT"
define_scene TT -mode default -liberty [corner_libraries TT]
estimate_parasitics -placement
lassign [clock_latency TT] early late skew
puts "  clock latency TT $early to $late, skew $skew"
set worst_slew 0.0
set worst_pin ""
set sram_clock_pins {}
if {[info exists sram_master]} {
  set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "name == clk"]
}
foreach pin $sram_clock_pins {
  puts [format "  %s: latest rising edge %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
foreach pin [concat [all_registers -clock_pins] $sram_clock_pins] {
  sta::redirect_string_begin
  report_slews -scenes TT $pin
  set line [sta::redirect_string_end]
  foreach {- slew} [regexp -all -inline {:([0-9.]+)} $line] {
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "  clock pin slew at TT %.1f at %s" $worst_slew $worst_pin]
set summary [open $build/cts.summary a]
puts $summary "latency_TT_ps $early-$late"
puts $summary "skew_TT_ps $skew"
puts $summary [format "clock_slew_TT_ps %.1f" $worst_slew]
close $summary
