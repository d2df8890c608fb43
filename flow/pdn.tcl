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

  # Lay M7 over each partition symmetric about its centre line, VDD on the line, and stitch it to the M6 pins
  step "partition grid"
  lassign $m7_partition_strap width pitch
  set partition_width [expr {[[[ord::get_db] findMaster $partition] getWidth] / 1000.0}]
  set centre_offset [expr {fmod($partition_width / 2, $pitch) - $width / 2}]
  define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition -grid_over_boundary
  add_pdn_stripe -grid partition -layer M7 -width $width -pitch $pitch -offset $centre_offset \
    -spacing [expr {$pitch / 2 - $width}]
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid partition -layers {M7 M8}
}

step "build grid"
pdngen -failed_via_report $build/pdn_failed_vias.rpt

# Check that each supply joins up
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build/pdn.odb
step "wrote $build/pdn.odb"
