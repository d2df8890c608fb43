# Floorplan

set stage_input netlist
source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Snap a length up to a whole number of steps
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Sum cell area, taking each flop at its scan twin's size
step "size the core"
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge size suffix]} {
    set master [$db findMaster SDF${edge}x${size}_$suffix]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "cells %.1f um2 with scan flops, macros %.1f um2 in %d blocks" $cell_area $macro_area [llength $macros]]

if {$level eq "ec_pair"} {
  # Stack the banks in one column, so the core is the column's height and its halo
  set sram_width [expr {[[[lindex $macros 0] getMaster] getWidth] / 1000.0}]
  set sram_height [expr {[[[lindex $macros 0] getMaster] getHeight] / 1000.0}]

  # Keep the SRAMs two M4 pitches apart, because the upper one's rd_out[0] lies too close to the lower one's obstruction
  set m4_pitch [expr {[[[$db getTech] findLayer M4] getPitch] / 1000.0}]
  set sram_gap [expr {2 * $m4_pitch}]
  set core_height [snap_up [expr {[llength $macros] * ($sram_height + $sram_gap) - $sram_gap + 2 * $sram_halo}] $row_height]
  set core_width [snap_up [expr {($cell_area + $macro_area) / $utilization / $core_height}] $site_width]

  # Keep the outline fixed at RTL freeze, and report how far the netlist has moved from it
  if {[info exists fixed_core]} {
    lassign $fixed_core fixed_width fixed_height
    if {abs($fixed_height - $core_height) > 1e-6} {
      error "floorplan: the SRAM column needs a core $core_height um high, the fixed outline is $fixed_height um"
    }
    puts [format "fixed core %.3f um wide at %.1f%% utilization, against %.3f um at %.0f%%" $fixed_width \
      [expr {100 * ($cell_area + $macro_area) / ($fixed_width * $fixed_height)}] $core_width [expr {100 * $utilization}]]
    set core_width $fixed_width
  }
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

  step "initialize floorplan"
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $site
  source $platform/openRoad/make_tracks.tcl

  # Put bank 0 at the pin edge, since its segment 0 holds the newest taps
  step "place SRAMs"
  set banks [lsort -dictionary -decreasing [lmap inst $macros {$inst getName}]]
  set sram_x [expr {$core_margin + $sram_halo}]
  set y [expr {$core_margin + $sram_halo}]
  foreach name $banks {
    place_macro -macro_name $name -location [list $sram_x $y] -orientation $sram_orient -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "  %s at %.3f %.3f %s" $name $sram_x $y $sram_orient]
    set y [expr {$y + $sram_height + $sram_gap}]
  }

  # Keep rows clear of the SRAM pins, and of the halo at the column's ends
  step "tap cells"
  set tap_master TAPCELL_ASAP7_75t_R
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $sram_pin_keepout -halo_width_y $sram_halo

  # Thin out the band beside the keep-out, leaving room for hold buffers, but not over the end caps
  set tap_width [expr {[[$db findMaster $tap_master] getWidth] / 1000.0}]
  set row_west [lindex [lsort -integer [lmap row [$block getRows] {[$row getBBox] xMin}]] 0]
  set band_west [expr {$row_west / 1000.0 + $tap_width}]
  create_blockage -region [list $band_west $core_margin [expr {$band_west + $sram_band_width}] [expr {$core_margin + $core_height}]] \
    -max_density $sram_band_density

  # Lay pin slots along the north edge, off the M5 supply straps
  step "place pins"
  lassign $m5_strap strap_width strap_pitch strap_offset
  set strap_step [expr {$strap_pitch / 2}]
  set track_pitch 0.048
  set track_offset 0.012
  set slots {}
  set x [expr {$core_margin + 1.0}]
  while {$x < $die_width - $core_margin - 1.0} {
    set from_strap [expr {fmod($x - $core_margin - $strap_offset + 100 * $strap_step, $strap_step)}]
    set clearance [expr {min($from_strap, $strap_step - $from_strap)}]
    if {$clearance > $strap_width} {
      lappend slots $x
      set x [expr {$x + $pin_pitch}]
    } else {
      set x [expr {$x + $track_pitch}]
    }
  }

  # Order the pins by where their data goes at the top, west to east
  set pins {}
  foreach pattern $pin_order {
    foreach name [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
      if {$name ni $pins} {
        lappend pins $name
      }
    }
  }
  if {[llength $pins] + 1 != [llength [$block getBTerms]]} {
    error "floorplan: [llength $pins] ordered pins, [llength [$block getBTerms]] ports"
  }

  # Centre the run of pins on the edge, with clk at the middle
  set middle [expr {[llength $pins] / 2}]
  set pins [linsert $pins $middle clk]
  set centre 0
  foreach slot $slots {
    if {abs($slot - $die_width / 2) < abs([lindex $slots $centre] - $die_width / 2)} {
      set centre [lsearch -exact $slots $slot]
    }
  }
  set first [expr {$centre - $middle}]
  if {$first < 0 || $first + [llength $pins] > [llength $slots]} {
    error "floorplan: [llength $pins] pins need more than the [llength $slots] slots of the edge"
  }
  foreach pin $pins slot [lrange $slots $first [expr {$first + [llength $pins] - 1}]] {
    set track [expr {$track_offset + round(($slot - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $pin -layer $pin_layer -location [list $track $die_height] -force_to_die_boundary
  }
  puts [format "  %d pins from %.2f to %.2f um, clk at %.2f um" [llength $pins] \
    [lindex $slots $first] [lindex $slots [expr {$first + [llength $pins] - 1}]] [lindex $slots $centre]]
}

if {$level eq "gacrux_ec"} {
  # Lay out two rows of four partitions about the spine, with a channel round each
  set partition_master [[lindex $macros 0] getMaster]
  set partition_width [expr {[$partition_master getWidth] / 1000.0}]
  set partition_height [expr {[$partition_master getHeight] / 1000.0}]
  set track_pitch 0.048

  # Keep the partitions' M5 pins on the top's tracks, mirrored ones too, and no channel over its width
  set column_x {}
  set x $channel
  for {set column 0} {$column < 4} {incr column} {
    set mirrored_offset [expr {$column == 0 ? $partition_width - 0.024 : 0.0}]
    set aligned [expr {floor(($x + $mirrored_offset) / $track_pitch + 1e-6) * $track_pitch - $mirrored_offset}]
    lappend column_x $aligned
    set x [expr {$aligned + $partition_width + $channel}]
  }
  set die_width [expr {floor($x / $site_width + 1e-6) * $site_width}]
  set south_y [expr {floor($channel / $row_height + 1e-6) * $row_height}]
  set north_y [expr {floor(($south_y + $partition_height + $channel) / $row_height + 1e-6) * $row_height}]
  set die_height [expr {floor(($north_y + $partition_height + $channel) / $row_height + 1e-6) * $row_height}]
  set spine_y [expr {($south_y + $partition_height + $north_y) / 2}]
  puts [format "die %.3f x %.3f um, spine centre at y %.3f um" $die_width $die_height $spine_y]
  if {[info exists fixed_die] && (abs([lindex $fixed_die 0] - $die_width) > 1e-6 || abs([lindex $fixed_die 1] - $die_height) > 1e-6)} {
    error "floorplan: the partitions and channels give a die of $die_width x $die_height um, the fixed die is $fixed_die um"
  }

  step "initialize floorplan"
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site $site
  source $platform/openRoad/make_tracks.tcl

  # Place pair 4 x port + k in the port's columns, k = 0 and 1 north of the spine, pair 0 of each port west,
  # since that pair drives the port's ec_valid to the west pins. The north row is mirrored about the x axis to face
  # the spine, and column 0 about the y axis too, to keep its SRAM column off the die's west corners.
  step "place partitions"
  foreach inst $macros {
    regexp {(\d+)$} [$inst getName] -> pair
    set port [expr {$pair / 4}]
    set k [expr {$pair % 4}]
    set column [expr {2 * $port + $k % 2}]
    set north [expr {$k < 2}]
    set orient [lindex {{R0 MY} {MX R180}} $north [expr {$column == 0}]]
    set y [expr {$north ? $north_y : $south_y}]
    place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "  %s column %d %s at %.3f %.3f %s" [$inst getName] $column [expr {$north ? "north" : "south"}] \
      [lindex $column_x $column] $y $orient]
  }

  # Check that the top's own cells fit the spine and channels
  set free_area [expr {$die_width * $die_height - [llength $macros] * ($partition_width + 2 * $partition_halo) * ($partition_height + 2 * $partition_halo)}]
  set channel_density [expr {100 * $cell_area / $free_area}]
  puts [format "top cells %.1f um2 in %.1f um2 of spine and channels, %.1f%%" $cell_area $free_area $channel_density]
  if {$channel_density > 100 * $place_density} {
    puts "floorplan: the top's cells do not fit the channels at a density of $place_density"
  }

  step "tap cells"
  set tap_master TAPCELL_ASAP7_75t_R
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $partition_halo -halo_width_y $partition_halo

  # Bring the north pins down the channel between columns 1 and 2, clk at its middle
  step "place pins"
  set centre_x [expr {[lindex $column_x 1] + $partition_width + ([lindex $column_x 2] - [lindex $column_x 1] - $partition_width) / 2}]
  place_pin -pin_name clk -layer M5 -location [list $centre_x $die_height] -force_to_die_boundary
  # Put each partition's scan ports on the north edge straight above its own scan pins, since the chains are timed at
  # speed in the functional mode, and a run along the north channel to the centre missed by up to 73 ps
  set partition_scan {}
  foreach inst $macros {
    regexp {(\d+)$} [$inst getName] -> pair
    set xs {}
    foreach iterm [$inst getITerms] {
      if {[string match scan_* [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      }
    }
    set xs [lsort -real $xs]
    set ports {}
    for {set chain 0} {$chain < 4} {incr chain} {
      set bit [expr {4 * $pair + $chain}]
      lappend ports "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    lappend partition_scan {*}$ports
    set low [expr {[lindex $xs 0] - $scan_pin_span / 2}]
    set high [expr {[lindex $xs end] + $scan_pin_span / 2}]
    set_io_pin_constraint -pin_names $ports -region [format "top:%.2f-%.2f" $low $high]
    puts [format "  %s scan ports on the north edge from %.2f to %.2f um" [$inst getName] $low $high]
  }

  set names {}
  foreach pattern {cfg_* tck tms tdi tdo trst_n rst_n scan_en test_mode scan_in* scan_out*} {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {$name ni $partition_scan} {
        lappend names $name
      }
    }
  }
  set half [expr {$north_pin_span / 2}]
  set_io_pin_constraint -pin_names $names -region [format "top:%.2f-%.2f" [expr {$centre_x - $half}] [expr {$centre_x + $half}]]

  # Spread the west pins by where each pair's buses run: pairs 0 to 3 along the spine, 4 to 7 along the edge channels
  set west_bands [list \
    {4 5} [list [expr {$north_y + $partition_height / 2}] $die_height] \
    {0 1} [list $spine_y [expr {$north_y + $partition_height / 2}]] \
    {2 3} [list [expr {$south_y + $partition_height / 2}] $spine_y] \
    {6 7} [list 0 [expr {$south_y + $partition_height / 2}]]]
  foreach {pairs band} $west_bands {
    set names {}
    foreach pair $pairs {
      foreach {bus width} {afe_sample 12 err_sample 10 ec_sample 14} {
        for {set bit 0} {$bit < $width} {incr bit} {
          lappend names "$bus\[[expr {$width * $pair + $bit}]\]"
        }
      }
      if {$pair % 4 == 0} {
        foreach bus {afe_valid err_valid ec_valid} {
          lappend names "$bus\[[expr {$pair / 4}]\]"
        }
      }
    }
    lassign $band low high
    set_io_pin_constraint -pin_names $names -region [format "left:%.2f-%.2f" $low $high]
  }

  # Enter the symbols at the east end of the spine
  set names [lmap port [get_ports {tx_symbol* tx_valid*}] {get_full_name $port}]
  set_io_pin_constraint -pin_names $names -region [format "right:%.2f-%.2f" [expr {$spine_y - 40}] [expr {$spine_y + 40}]]
  # Keep the north pins clear of the M5 straps, whose via stacks reach the top rail at the die edge
  lassign $m5_strap width pitch offset
  set excludes [list bottom:*]
  for {set x $offset} {$x < $die_width} {set x [expr {$x + $pitch / 2}]} {
    lappend excludes [format "top:%.3f-%.3f" [expr {$x - $width}] [expr {$x + $width}]]
  }
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical {*}[concat {*}[lmap range $excludes {list -exclude $range}]]
}

write_db $build/floorplan.odb
step "wrote $build/floorplan.odb"
