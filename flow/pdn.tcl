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

step "build grid"
pdngen

# Check that each supply joins up
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build/pdn.odb
step "wrote $build/pdn.odb"
