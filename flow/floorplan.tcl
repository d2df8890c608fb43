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
  set core_height [snap_up [expr {[llength $macros] * $sram_height + 2 * $sram_halo}] $row_height]
  set core_width [snap_up [expr {($cell_area + $macro_area) / $utilization / $core_height}] $site_width]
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
    set y [expr {$y + $sram_height}]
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

write_db $build/floorplan.odb
step "wrote $build/floorplan.odb"
