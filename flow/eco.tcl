# Timing ECO on the routed layout

set stage_input route_detail
source flow/setup.tcl
set block [ord::get_db_block]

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

set repair_corners {SS FF}
step "corners $repair_corners"
foreach lib [corner_libraries FF] {
  read_liberty $lib
}
foreach name $repair_corners {
  define_scene $name -mode default -liberty [corner_libraries $name]
}

step "constraints with the built tree"
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Report extracted slack, with the test controls free for hold as at the clock tree
# Write the parasitics and read them back, because the timer reads the extractor's own annotation differently from
# its SPEF (55.5 against 20.5 ps of setup at SS on one partition), and sign-off times the SPEF. Then read the
# constraints again, since the port budgets take their reference register at the mean clock arrival when they are
# read, and without wire delay that mean lay 17 ps early at the top, which hid 24 ps of input setup misses.
proc report_extracted {label} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/eco_$label.spef
  read_spef $::build/eco_$label.spef
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set test_controls [get_ports -quiet {scan_en test_mode}]
  set worst {}
  foreach name $::repair_corners {
    set setup [sta::worst_slack -max -scene $name]
    unset_case_analysis $test_controls
    set hold [sta::worst_slack -min -scene $name]
    set_case_analysis 0 $test_controls
    puts [format "  %s %s: setup WNS %.1f, hold WNS %.1f with the test controls free" $label $name $setup $hold]
    lappend worst $setup $hold
  }
  return [tcl::mathfunc::min {*}$worst]
}

# Count slew and load misses with the test controls free, since sign-off holds their nets to the limits too
proc electrical_misses {label} {
  set test_controls [get_ports -quiet {scan_en test_mode}]
  unset_case_analysis $test_controls
  set slew [sta::max_slew_violation_count]
  set load [sta::max_capacitance_violation_count]
  set_case_analysis 0 $test_controls
  puts "  $label: $slew slew and $load load misses"
  return [expr {$slew + $load}]
}

step "extracted timing"
set worst [report_extracted "routed"]
set misses [electrical_misses "routed"]

# Record each cell's master and place
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Find the drivers of overloaded nets
proc overloaded_drivers {} {
  set drivers {}
  foreach check {max_slew max_capacitance} {
    sta::redirect_string_begin
    report_check_types -$check -violators
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line - name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  return [lmap name [dict keys $drivers] {[ord::get_db_block] findInst $name}]
}

# Check a cell against dont_use
proc dont_use {name} {
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Find the next larger drive of the same Vt, such as BUFx4f for BUFx3
proc next_drive {master} {
  if {![regexp {^(.+?)x(\d+)(p\d+)?(f?)_(ASAP7_.*)$} [$master getName] - base drive - - flavour]} {
    return ""
  }
  set best ""
  set best_drive 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp {^(.+?)x(\d+)(p\d+)?(f?)_(ASAP7_.*)$} [$candidate getName] - other_base other_drive - - other_flavour]} {
        continue
      }
      if {$other_base eq $base && $other_flavour eq $flavour && $other_drive > $drive && $other_drive < $best_drive
          && ![dont_use [$candidate getName]]} {
        set best $candidate
        set best_drive $other_drive
      }
    }
  }
  return $best
}

# Unroute the nets of every cell changed since before, route them again and time the result
proc route_changes {before label} {
  global block build min_routing_layer max_routing_layer eco_cells rerouted
  set after [cell_places]
  set touched {}
  dict for {name place} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
      incr eco_cells
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  incr rerouted [dict size $touched]
  puts "  $eco_cells cells added, resized or moved, [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $build/eco_congestion_$label.rpt

  step "detailed route of the changed nets"
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $build/eco_drc_$label.rpt -verbose 1

  step "extracted timing, $label"
  set ::worst [report_extracted $label]
  return [electrical_misses $label]
}

# Put a buffer halfway between the driver and each load pin that is over its slew limit
proc repeat_slow_loads {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set count 0
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line - name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] - x0 y0
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x1 y1
    set place [list [expr {($x0 + $x1) / 2.0 / $units}] [expr {($y0 + $y1) / 2.0 / $units}]]
    set repeater [insert_buffer -buffer_cell $::slew_repeater -load_pins $pin -location $place \
                    -buffer_name slew_repeater -net_name slew_repeater_net]
    puts "  [$repeater getName] at $place before $name"
    incr count
  }
  return $count
}

set eco_cells 0
set rerouted 0

# Late clock arrival of each port register at a corner
# The port budgets count from the mean clock arrival, and sign-off's clock check holds each register on a port path
# within 5% of the period of the port registers' mean, at every corner. Clock gates are left out, since they launch no
# port path.
proc port_clock_arrivals {scene} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $::port_clock_ports] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set cells {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
      dict set cells [get_full_name $cell] $cell
    }
  }
  set arrivals {}
  dict for {name cell} $cells {
    set pin [get_pins -of_objects $cell -filter "is_clock"]
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text - early late]} {
      error "no rising clk arrival at [get_full_name $pin] at $scene"
    }
    dict set arrivals [get_full_name $pin] $late
  }
  return $arrivals
}

# Report the spread of the port registers' clocks at each corner and return the pins that come later than the limit
proc late_port_clocks {label} {
  set late {}
  foreach scene $::repair_corners {
    set arrivals [port_clock_arrivals $scene]
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set count 0
    dict for {pin arrival} $arrivals {
      if {$arrival - $mean > $::port_clock_limit} {
        incr count
        if {$pin ni $late} {
          lappend late $pin
        }
        puts [format "  %s %s at %.1f ps, %.1f after the mean" $scene $pin $arrival [expr {$arrival - $mean}]]
      }
    }
    puts [format "  %s %s: %d port registers, mean %.1f ps, from %+.1f to %+.1f ps, %d later than %.1f ps" $label $scene \
      [llength $values] $mean [expr {[tcl::mathfunc::min {*}$values] - $mean}] \
      [expr {[tcl::mathfunc::max {*}$values] - $mean}] $count $::port_clock_limit]
  }
  return $late
}

# Driver of a net, as an instance terminal
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Move the leaf buffer of each late port register up the wire from its parent
# The tree builder drives some leaves of a gated branch across a long wire: in run 64 one BUFx12 drove 169 um to the
# leaf buffer of a single output register, whose clock then came 48.8 ps after the mean. With the buffer part of the
# way up, each of the two drives a part of the wire, so the clock comes earlier and no stage is added. The point is
# taken at the fraction port_clock_pull of the way, on whichever of the two L-shaped paths keeps it outside the
# partitions.
proc pull_late_port_clocks {pins} {
  set block [ord::get_db_block]
  set halo [expr {int($::partition_halo * [$block getDbUnitsPerMicron])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set moved {}
  foreach pin $pins {
    set leaf [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    set driver [net_driver $leaf]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts "  $pin: its leaf [$leaf getName] has no buffer to move"
      continue
    }
    set buffer [$driver getInst]
    if {[dict exists $moved [$buffer getName]]} {
      continue
    }
    set parent [net_driver [[$buffer findITerm A] getNet]]
    if {$parent eq ""} {
      puts "  $pin: the buffer [$buffer getName] has no driver to move towards"
      continue
    }
    lassign [$parent getAvgXY] - x0 y0
    set xs {}
    set ys {}
    foreach iterm [$leaf getITerms] {
      if {$iterm ne $driver} {
        lassign [$iterm getAvgXY] - x y
        lappend xs $x
        lappend ys $y
      }
    }
    set x1 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y1 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set half [expr {$length * $::port_clock_pull}]
    set dx [expr {$x1 > $x0 ? 1 : -1}]
    set dy [expr {$y1 > $y0 ? 1 : -1}]
    # Across first, or up first
    set candidates {}
    if {$half <= abs($x1 - $x0)} {
      lappend candidates [list [expr {$x0 + $dx * $half}] $y0]
    } else {
      lappend candidates [list $x1 [expr {$y0 + $dy * ($half - abs($x1 - $x0))}]]
    }
    if {$half <= abs($y1 - $y0)} {
      lappend candidates [list $x0 [expr {$y0 + $dy * $half}]]
    } else {
      lappend candidates [list [expr {$x0 + $dx * ($half - abs($y1 - $y0))}] $y1]
    }
    set place ""
    foreach point $candidates {
      lassign $point x y
      set inside 0
      foreach box $macros {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
          set inside 1
        }
      }
      if {!$inside} {
        set place $point
        break
      }
    }
    set units [$block getDbUnitsPerMicron]
    if {$place eq ""} {
      puts [format "  %s: both points on the %.1f um wire to %s lie in a partition" $pin \
              [expr {$length / $units}] [$buffer getName]]
      continue
    }
    lassign $place x y
    set master [$buffer getMaster]
    $buffer setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    dict set moved [$buffer getName] 1
    puts [format "  %s moved to %.1f %.1f um, %.1f um along the %.1f um from %s" [$buffer getName] \
            [expr {$x / $units}] [expr {$y / $units}] [expr {$half / $units}] [expr {$length / $units}] \
            [[$parent getInst] getName]]
  }
  return [dict size $moved]
}

if {[info exists port_clock_limit]} {
  step "port register clocks"
  set late [late_port_clocks "routed"]
  if {[llength $late]} {
    set before [cell_places]
    global_route -start_incremental
    puts "  [pull_late_port_clocks $late] leaf buffers moved"
    detailed_placement
    check_placement -verbose
    set misses [route_changes $before "clocks"]
    late_port_clocks "clocks"
  }
}
if {$worst < $eco_margin || $misses > 0} {
  step "repair on extracted wires"
  set before [cell_places]
  global_route -start_incremental
  set test_controls [get_ports -quiet {scan_en test_mode}]

  # Upsize the driver of each net that misses its slew or load limit
  # repair_design is not used here, since on the routed top it also buffered some 1,800 nets into the partitions that
  # broke no limit, and left setup at -66 ps.
  if {$misses > 0} {
    unset_case_analysis $test_controls
    foreach inst [overloaded_drivers] {
      set bigger [next_drive [$inst getMaster]]
      if {$bigger eq ""} {
        puts "  no larger cell for [$inst getName] ([[$inst getMaster] getName])"
        continue
      }
      puts "  [$inst getName]: [[$inst getMaster] getName] to [$bigger getName]"
      $inst swapMaster $bigger
    }
    set_case_analysis 0 $test_controls
  }
  # Keep the margin for setup as for hold
  # Sign-off read the top's input port paths about 3 ps worse than this stage (run 73).
  if {$worst < $eco_margin} {
    set eco_hold_options {}
    if {[file exists tools/eco_options.tcl]} {
      source tools/eco_options.tcl
    }
    repair_timing -setup -setup_margin $eco_margin -repair_tns 100
    unset_case_analysis $test_controls
    repair_timing -hold -hold_margin $eco_margin -setup_margin $eco_margin {*}$eco_hold_options
    set_case_analysis 0 $test_controls
  }
  detailed_placement
  check_placement -verbose
  set misses [route_changes $before "repaired"]

  # Repeat the wires that are still over their slew limit
  # A larger driver cannot cure a slew that the wire's resistance sets. In run 55 a 146 um net read 0.41 ns at its
  # far load with every driver up to BUFx12, against the limit of 0.32 ns.
  if {$misses > 0} {
    step "repeaters on the nets over their slew limit"
    set before [cell_places]
    global_route -start_incremental
    unset_case_analysis $test_controls
    puts "  [repeat_slow_loads] repeaters"
    set_case_analysis 0 $test_controls
    detailed_placement
    check_placement -verbose
    route_changes $before "repeated"
  }
} else {
  puts "  no repair needed: every slack is at least $eco_margin ps, with no slew or load miss"
}

set summary [open $build/eco.summary w]
puts $summary "stage eco"
puts $summary "eco_cells $eco_cells"
puts $summary "rerouted_nets $rerouted"
close $summary

write_db $build/eco.odb
step "wrote $build/eco.odb"
