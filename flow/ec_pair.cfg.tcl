# ec_pair settings

# Libraries
set sram_master fakeram7_64x256
set extra_lefs [list $platform/lef/$sram_master.lef]
set sram_lib $platform/lib/NLDM/$sram_master.lib
set extra_libs [dict create SS $sram_lib TT $sram_lib FF $sram_lib]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# Synthesis
set synth_vts {RVT LVT}
set synth_extra_libs [list $sram_lib]
set synth_blackboxes {}
# Search the mapping longer, since the outline is fixed and the default effort drew 1.5% more area for release 1.3
set synth_effort high

# Floorplan
set utilization 0.54
# Outline fixed at RTL freeze from the synthesized cells and SRAMs of commit f13b9a0 at 54% utilization
set fixed_core {141.210 96.120}
set core_margin 1.08
set sram_orient MY
set sram_halo 1.08
set sram_pin_keepout 2.16
set sram_band_width 6.0
set sram_band_density 50
set tap_distance 25
set pin_layer M5
set pin_pitch 0.48
set pin_order {
  afe_sample* afe_valid err_sample* err_valid ec_sample* ec_valid
  rst_n csr_* bist_* guard scan_en test_mode scan_in* scan_out*
  tx_symbol* tx_valid
}

# Power grid
set supply_pin_layer M6
set rail_width 0.018
set m5_strap {0.12 2.16 0.54}
set m6_strap {0.288 4.32 1.08}
set stitch_pitch 10.24

# Placement
set min_routing_layer M2
set max_routing_layer M6
set place_density 0.62

# Scan
set scan_chains {clk {0 1 2 3}}
set sync_first_stage {}
set scan_bin 10.0
set scan_buffer BUFx4_ASAP7_75t_R
set scan_trunk_buffer BUFx8_ASAP7_75t_R
set scan_inverter INVx4_ASAP7_75t_R
set scan_fanout 24
# Keep each leaf group of a test-control tree within 40 um (width plus height), so that a clock gate that the tree
# builder moves a little still sees a short wire
set scan_span 40.0
# Longest wire from one tree buffer to the next, in um
set scan_wire 80.0
set test_trees {scan_en test_mode}

# Routing
# The ECO repairs the routed layout until every slack at SS and FF is at least this many ps.
set eco_margin 8
# Buffer that the ECO puts halfway along a wire whose far load is over its slew limit
set slew_repeater BUFx4_ASAP7_75t_R
