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
  # Feed the M9 straps of each bump's rail under its pad, VDD where i + j is even
  step "bump feed points"
  for {set i 0} {$bump_offset + $i * $bump_pitch + $pad_size / 2 <= $die_width} {incr i} {
    for {set j 0} {$bump_offset + $j * $bump_pitch + $pad_size / 2 <= $die_height} {incr j} {
      set bump_x [expr {$bump_offset + $i * $bump_pitch}]
      set bump_y [expr {$bump_offset + $j * $bump_pitch}]
      set rail [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
      foreach strap [straps M9] {
        lassign $strap net x y_from y_to
        if {$net eq $rail && abs($x - $bump_x) <= $pad_size / 2 && $bump_y > $y_from && $bump_y < $y_to} {
          dict lappend points $net [format {["M9", %.3f, %.3f]} $x $bump_y]
        }
      }
    }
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
