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
  report_extracted $label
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
  if {$worst < $eco_margin} {
    repair_timing -setup -repair_tns 100
    unset_case_analysis $test_controls
    repair_timing -hold -hold_margin $eco_margin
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
