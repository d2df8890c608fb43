# gacrux_ec settings

# Libraries
set partition ec_pair
set partition_build [file join [file dirname $build] $partition]
set extra_lefs [list $partition_build/$partition.lef]
set extra_libs [dict create \
  SS [list $partition_build/${partition}_SS.lib] \
  TT [list $partition_build/${partition}_TT.lib] \
  FF [list $partition_build/${partition}_FF.lib]]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# Synthesis
set synth_vts {RVT LVT}
set synth_extra_libs {}
set synth_blackboxes [list $partition]
set synth_effort medium

# Floorplan
set channel 12.0
# Die fixed at RTL freeze from the partitions' fixed outline and the channels
set fixed_die {633.312 232.200}
set core_margin 0.0
set partition_halo 1.08
set tap_distance 25
set north_pin_span 60.0
set scan_pin_span 10.0
# Pins keep to M3 and M4, which carry no supply straps, since pins on M5 and M6 at the die edge met the straps there
set pin_layers_horizontal {M4}
set pin_layers_vertical {M3}

# Power grid
set rail_width 0.018
set m5_strap {0.12 2.16 0.54}
set m6_strap {0.288 4.32 1.08}
set m7_strap {0.544 10.24}
# M7 over the partitions: width, pitch of each strap set, and the offset of the VSS straps beside each VDD strap.
# The offset leaves a gap of 0.16 um, because the grid tool silently drops a strap 0.096 um from another.
set m7_partition_strap {0.544 10.24 0.704}
set m8_strap {1.6 5.28 2.64}
set m9_strap {1.6 2.8 12}
set bump_pitch 50.0
set bump_offset 25.0
set pad_size 20.0

# Placement
set min_routing_layer M2
set max_routing_layer M7
# Spread the spine at 0.4, since at 0.5 its centre asked 34 horizontal tracks where 22 were left for global routing
set place_density 0.4
# Keep a site free each side of every cell, because abutting mux cells beside an M5 via stack at the spine centre left
# the router with 23 markers that its pins could not reach
set cell_padding 1

# Scan
set scan_chains {clk {32} tck {33}}
set sync_first_stage {*u_sync*first*}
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
# Global routes detour round the crowded spine centre, so the top's long spine nets read slow there. Run 20 went from
# -102.5 ps at global route to +24.0 ps on the extracted detailed routes, so the top routes on down to -120 ps.
set route_slack_limit -120
# The ECO repairs the routed layout until every slack at SS and FF is at least this many ps.
set eco_margin 8
# Ports whose registers' clocks the ECO keeps near their mean, and how late one may come, in ps, before the ECO moves its
# leaf buffer. Sign-off's clock check allows 5% of the period (41.7 ps); the next latest register in run 64 was 32.2 ps
# after the mean.
set port_clock_ports {afe_sample[*] afe_valid[*] ec_sample[*] ec_valid[*] err_sample[*] err_valid[*] tx_symbol[*] tx_valid[*] cfg_*}
set port_clock_limit 34.0
# Fraction of the wire from the parent buffer at which the ECO places a late register's leaf buffer. On run 64's routed
# top, the register 169 um from its parent came 34.6 ps after the mean with its leaf buffer at 0.5, and 31.1 to 33.3 ps
# at 0.12 to 0.42 (best at 0.28). A likely cause, not analysed further: the parent also drives a leaf 39 um along and
# has a slow edge at its own input, so it serves best with the shorter part of the wire.
set port_clock_pull 0.3
# Buffer that the ECO puts halfway along a wire whose far load is over its slew limit
set slew_repeater BUFx4_ASAP7_75t_R
