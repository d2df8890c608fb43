# Global placement

set stage_input scan_swap
source flow/setup.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

if {$level eq "gacrux_ec"} {
  # Fence the registers that take or drive the west pins in the west channel. Left free, the timing-driven
  # placer leaves them halfway between their pins and the spine, and the port paths miss.
  step "west registers"
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getBBox] xMin] == [$die xMin]} {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend inputs [$bterm getName]
      } else {
        lappend outputs [$bterm getName]
      }
    }
  }
  set fenced {}
  foreach cell [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
      [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && $inst ni $fenced} {
      lappend fenced $inst
    }
  }
  if {[llength $fenced] == 0} {
    error "west fence: no register takes or drives the west pins"
  }

  # Find the partition rows and the spine between them
  set west_column [$die xMax]
  set spine_bottom [$die yMin]
  set spine_top [$die yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set west_column [expr {min($west_column, [$box xMin])}]
      if {[$box yMin] + [$box yMax] < [$die yMin] + [$die yMax]} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
      } else {
        set spine_top [expr {min($spine_top, [$box yMin])}]
      }
    }
  }
  set halo [expr {round($partition_halo * [$block getDbUnitsPerMicron])}]

  step "west fence"
  set region [odb::dbRegion_create $block west_ports]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$die xMin] [$die yMin] [expr {$west_column - $halo}] [$die yMax]
  set group [odb::dbGroup_create $region west_ports]
  foreach inst $fenced {
    $group addInst $inst
  }
  puts [format "  %d registers of %d west inputs and %d west outputs, %.2f um wide" \
    [llength $fenced] [llength $inputs] [llength $outputs] [expr {($west_column - $halo - [$die xMin]) / 1000.0}]]

  # Hold each register at the far end of a fenced path over the spine beside the partition that it serves,
  # for global placement only. Left free, some are drawn to the fence and their partition's pins miss.
  step "spine registers"
  set names [lmap inst $fenced {$inst getName}]
  set far_ends {}
  foreach cell [concat \
      [get_fanout -from [get_pins -of_objects [get_cells $names] -filter "direction == output"] -endpoints_only -only_cells] \
      [get_fanin -to [get_pins -of_objects [get_cells $names] -filter "direction == input"] -startpoints_only -only_cells]] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL" && $inst ni $far_ends} {
      lappend far_ends $inst
    }
  }
  set spine_groups [dict create]
  foreach inst $far_ends {
    set cell [get_cells [$inst getName]]
    set served {}
    foreach cell [concat \
        [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -only_cells] \
        [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -only_cells]] {
      set other [$block findInst [get_full_name $cell]]
      if {$other ne "NULL" && [[$other getMaster] isBlock] && $other ni $served} {
        lappend served $other
      }
    }
    if {[llength $served] != 1} {
      continue
    }
    set box [[lindex $served 0] getBBox]
    set column [$box xMin]
    if {![dict exists $spine_groups $column]} {
      set spine_region [odb::dbRegion_create $block spine_$column]
      $spine_region setRegionType INCLUSIVE
      odb::dbBox_create $spine_region [$box xMin] [expr {$spine_bottom + $halo}] [$box xMax] [expr {$spine_top - $halo}]
      dict set spine_groups $column [odb::dbGroup_create $spine_region spine_$column]
    }
    [dict get $spine_groups $column] addInst $inst
  }
  puts "  [llength $far_ends] registers at the far end, [dict size $spine_groups] spine regions"
}

step "global placement"
global_placement -timing_driven -density $place_density

# Release the spine registers, so that repair and legalizing treat the spine as before
if {$level eq "gacrux_ec"} {
  dict for {column spine_group} $spine_groups {
    set spine_region [$spine_group getRegion]
    foreach inst [$spine_group getInsts] {
      $spine_group removeInst $inst
    }
    odb::dbGroup_destroy $spine_group
    odb::dbRegion_destroy $spine_region
  }
}

# Report placed timing, with ideal clocks
step "placed timing"
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 20 -fields {fanout} > $build/place_global_paths.rpt
write_summary place_global

write_db $build/place_global.odb
step "wrote $build/place_global.odb"
