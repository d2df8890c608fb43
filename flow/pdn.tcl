# Power grid

set stage_input floorplan
source flow/setup.tcl

# Connect supplies
step "connect supplies"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "ec_pair"} {
  # Build the core grid, with the M6 straps as supply pins and VSS half a pitch from VDD
  step "core grid"
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  foreach {layer strap} [list M5 $m5_strap M6 $m6_strap] {
    lassign $strap width pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
      -spacing [expr {$pitch / 2 - $width}]
  }
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Join the M5 straps that cross each SRAM to its M4 supply pins
  step "SRAM grid"
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo [lrepeat 4 $sram_halo]
  add_pdn_connect -grid sram -layers {M4 M5}
}

if {$level eq "gacrux_ec"} {
  set die_width [expr {[[[ord::get_db_block] getDieArea] dx] / 1000.0}]

  # Build the channel grid with the partition's rails and straps, and M7 to M9 over the whole die
  step "die grid"
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M8 $m8_strap] {
    lassign $strap width pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
      -spacing [expr {$pitch / 2 - $width}]
  }
  lassign $m7_strap width pitch
  add_pdn_stripe -grid core -layer M7 -width $width -pitch $pitch -offset [expr {$pitch / 4}] \
    -spacing [expr {$pitch / 2 - $width}]

  # Lay a band of M9 straps under every bump column whose pad overlaps the die, centred on the column, VDD first.
  # The offset is to a strap's centre line. Straps that would reach past the die edge are not drawn.
  lassign $m9_strap width step count
  for {set x $bump_offset} {$x - $pad_size / 2 < $die_width} {set x [expr {$x + $bump_pitch}]} {
    add_pdn_stripe -grid core -layer M9 -width $width -pitch [expr {2 * $step}] -offset [expr {$x - ($count - 1) * $step / 2}] \
      -spacing [expr {$step - $width}] -number_of_straps [expr {$count / 2}] -starts_with POWER
  }
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Lay M7 over each partition symmetric about its centre line: VDD on the line, VSS half a pitch off, and a VSS
  # strap close beside every VDD strap. Sign-off draws the partition's current from each M6 pin at the centre
  # line, so both rails need a stitch there. A strap is drawn only where it lies whole over the M6 pins, since one
  # that hangs past their ends gets no vias. Offsets count from the partition's edge to a strap's centre.
  step "partition grid"
  lassign $m7_partition_strap width pitch flank
  set master [[ord::get_db] findMaster $partition]
  set centre [expr {[$master getWidth] / 2000.0}]
  set pin_from 1e9
  set pin_to -1e9
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          set pin_from [expr {min($pin_from, [$box xMin] / 1000.0)}]
          set pin_to [expr {max($pin_to, [$box xMax] / 1000.0)}]
        }
      }
    }
  }
  define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition
  foreach {net shift} [list VDD 0 VSS [expr {$pitch / 2}] VSS [expr {-$flank}] VSS $flank] {
    set first [expr {$centre + $shift - floor(($centre + $shift - $pin_from - $width / 2) / $pitch) * $pitch}]
    set count [expr {int(floor(($pin_to - $width / 2 - $first) / $pitch)) + 1}]
    add_pdn_stripe -grid partition -layer M7 -width $width -pitch $pitch -nets $net -offset $first -number_of_straps $count
  }
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid partition -layers {M7 M8}
}

step "build grid"
pdngen -failed_via_report $build/pdn_failed_vias.rpt

# Check that each supply joins up
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

if {$level eq "gacrux_ec"} {
  # Count the stitch vias that could not be placed over the partitions
  set report [open $build/pdn_failed_vias.rpt]
  set failed [regexp -all -line {^violation type: Build - partition } [read $report]]
  close $report
  puts "  $failed failed vias over the partitions"
  if {$failed > 0} {
    error "pdn: $failed vias of the partition grid could not be placed, see $build/pdn_failed_vias.rpt"
  }

  # Check that a VDD strap lies on the centre line of every partition
  set vdd_x {}
  foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7" && [$wire getDX] < [$wire getDY]} {
        lappend vdd_x [expr {[$wire xMin] + [$wire xMax]}]
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
      continue
    }
    set box [$inst getBBox]
    set twice_centre [expr {[$box xMin] + [$box xMax]}]
    if {![llength [lsearch -all -inline -integer -exact [lmap x $vdd_x {expr {abs($x - $twice_centre) <= 2}}] 1]]} {
      error "pdn: no VDD strap on the centre line of [$inst getName]"
    }
  }
  puts "  a VDD strap on the centre line of every partition"
}

write_db $build/pdn.odb
step "wrote $build/pdn.odb"
