# Supply feed points for sign-off

set stage_input place_detail
source flow/setup.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die dx] / 1000.0}]
set die_height [expr {[$die dy] / 1000.0}]

# List the straps of one layer as net, centre and span, in um
proc straps {layer} {
  set found {}
  foreach name {VDD VSS} {
    foreach swire [[$::block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
          continue
        }
        if {[$wire getDX] > [$wire getDY]} {
          lappend found [list $name [expr {([$wire yMin] + [$wire yMax]) / 2000.0}] [expr {[$wire xMin] / 1000.0}] [expr {[$wire xMax] / 1000.0}]]
        } else {
          lappend found [list $name [expr {([$wire xMin] + [$wire xMax]) / 2000.0}] [expr {[$wire yMin] / 1000.0}] [expr {[$wire yMax] / 1000.0}]]
        }
      }
    }
  }
  return $found
}

# Key the via centres on a bottom layer by net and position, in um
proc via_centres {layer} {
  set found [dict create]
  foreach name {VDD VSS} {
    foreach swire [[$::block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq $layer} {
          dict set found $name [format %.3f,%.3f [expr {([$wire xMin] + [$wire xMax]) / 2000.0}] [expr {([$wire yMin] + [$wire yMax]) / 2000.0}]] 1
        }
      }
    }
  }
  return $found
}

set points [dict create VDD {} VSS {}]
if {$level eq "ec_pair"} {
  # Feed each M6 strap where the top's M7 straps cross it, VDD on the centre line and VSS half a pitch off
  step "stitch points"
  set centre [expr {$die_width / 2}]
  foreach strap [straps M6] {
    lassign $strap net y x_from x_to
    set shift [expr {$net eq "VDD" ? 0.0 : $stitch_pitch / 2}]
    for {set k -100} {$k <= 100} {incr k} {
      set x [expr {$centre + $shift + $k * $stitch_pitch}]
      if {$x > $x_from && $x < $x_to} {
        dict lappend points $net [format {["M6", %.3f, %.3f]} $x $y]
      }
    }
  }
} else {
  # Feed each bump's rail at the M8 crossings of its M9 straps, under the part of its pad that lies on the die.
  # A bump whose pad only overlaps the die still feeds, because the chip's bump array runs on past the block.
  step "bump feed points"
  set m9_straps [straps M9]
  set m8_straps [straps M8]
  set vias [via_centres M8]
  set bumps [dict create VDD 0 VSS 0]
  set fed_straps [dict create VDD 0 VSS 0]
  set missing 0
  for {set i 0} {$bump_offset + $i * $bump_pitch - $pad_size / 2 < $die_width} {incr i} {
    for {set j 0} {$bump_offset + $j * $bump_pitch - $pad_size / 2 < $die_height} {incr j} {
      set bump_x [expr {$bump_offset + $i * $bump_pitch}]
      set bump_y [expr {$bump_offset + $j * $bump_pitch}]
      set rail [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
      set x_from [expr {max($bump_x - $pad_size / 2, 0.0)}]
      set x_to [expr {min($bump_x + $pad_size / 2, $die_width)}]
      set y_from [expr {max($bump_y - $pad_size / 2, 0.0)}]
      set y_to [expr {min($bump_y + $pad_size / 2, $die_height)}]
      dict incr bumps $rail
      set points_here 0
      foreach strap $m9_straps {
        lassign $strap net x strap_from strap_to
        if {$net ne $rail || $x < $x_from || $x > $x_to} {
          continue
        }
        dict incr fed_straps $rail
        foreach crossing $m8_straps {
          lassign $crossing m8_net y m8_from m8_to
          if {$m8_net eq $rail && $y >= $y_from && $y <= $y_to && $y > $strap_from && $y < $strap_to && $x > $m8_from && $x < $m8_to} {
            if {![dict exists $vias $rail [format %.3f,%.3f $x $y]]} {
              puts [format "  no M8 to M9 via on %s at %.3f %.3f" $rail $x $y]
              incr missing
            }
            dict lappend points $rail [format {["M9", %.3f, %.3f]} $x $y]
            incr points_here
          }
        }
      }
      if {$points_here == 0} {
        error [format "power sources: the %s bump at %.1f %.1f has no feed point" $rail $bump_x $bump_y]
      }
    }
  }
  foreach net {VDD VSS} {
    puts [format "  %s: %d bumps, %d straps under their pads" $net [dict get $bumps $net] [dict get $fed_straps $net]]
  }
  if {$missing > 0} {
    error "power sources: $missing feed points without an M8 to M9 via"
  }
}

# Write them as sign-off's power.sources
set file [open $build/power_sources.toml w]
puts $file "# Supply feed points of $level, written by flow/power_sources.tcl from the placed layout"
puts $file "\[power.sources\]"
dict for {net list} $points {
  puts $file "$net = \[\n  [join $list ",\n  "],\n\]"
  puts "  $net: [llength $list] points"
  if {[llength $list] == 0} {
    error "power sources: no feed point on $net"
  }
}
close $file
step "wrote $build/power_sources.toml"
