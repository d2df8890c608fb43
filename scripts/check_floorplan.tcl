# Floorplan and scan check

# Check the placed partition, or the stage that CHECK_STAGE names
set stage_input [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place_detail"}]
source flow/setup.tcl
set block [ord::get_db_block]
set failures {}

# Record a failed target
proc fail {text} {
  lappend ::failures $text
  puts "  FAIL $text"
}

# Hold the settings under check to the targets
step "settings [file tail $::env(CHECK_SETTINGS)]"
source $::env(CHECK_SETTINGS)
if {abs($utilization - 0.54) > 0.02} {
  fail "utilization setting $utilization is not 0.54 +- 0.02"
}
set top_level [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
foreach {name layer} [list max_routing_layer $max_routing_layer supply_pin_layer $supply_pin_layer] {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} {
    fail "$name $layer lies above M6"
  }
}

# Measure utilization as cells, taps and SRAMs over the core
# Skip the fillers of a routed layout, which would count its whole free area.
step "utilization"
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set placed [expr {100.0 * $area / ([$core dx] * [$core dy])}]
puts [format "  %.1f%% of the core in cells at %s" $placed $stage_input]

# Judge utilization only on the placed database, since the target leaves out the clock tree and later repair
if {$stage_input eq "place_detail"} {
  if {abs($placed - 100 * $utilization) > 2.0} {
    fail [format "placed utilization %.1f%% is not %.0f%% +- 2" $placed [expr {100 * $utilization}]]
  }
} else {
  puts "  SKIPPED: placed utilization is not judged at $stage_input, which holds the clock tree and repair cells"
}

# Check SRAM orientation, pin edge and keep-out
step "SRAMs"
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
if {[llength $srams] == 0} {
  fail "no SRAM found"
}
foreach sram $srams {
  set box [$sram getBBox]
  if {[$sram getOrient] ne $sram_orient} {
    fail "[$sram getName] is [$sram getOrient], not $sram_orient"
  }
  set east 0
  set pins 0
  foreach iterm [$sram getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    incr pins
    if {[[$iterm getBBox] xMax] == [$box xMax]} {
      incr east
    }
  }
  if {$east != $pins} {
    fail "[$sram getName] has [expr {$pins - $east}] of $pins signal pins off its east edge"
  }
  set keepout_east [expr {[$box xMax] + round($sram_pin_keepout * 1000)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $keepout_east && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      fail "[$inst getName] lies in the keep-out of [$sram getName]"
      break
    }
  }
}
set bands 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == $sram_band_density} {
    incr bands
  }
}
if {$bands == 0} {
  fail "no band at $sram_band_density% density beside the SRAMs"
}

# Check pins on the spine edge
step "pins"
set die [$block getDieArea]
set off_edge 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMax] != [$die yMax]} {
    incr off_edge
  }
  if {[$bterm getName] eq "clk" && abs(([$box xMin] + [$box xMax]) / 2 - [$die xMax] / 2) > round($pin_pitch * 1000)} {
    fail "clk is not at the middle of the pin edge"
  }
}
if {$off_edge > 0} {
  fail "$off_edge signal pins are off the north edge"
}

# Follow a net back through buffers and lockup latches to the flop or port that drives it
proc scan_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return $inst
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(DLL|DHL)} $master]} {
      set net [[$inst findITerm D] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Trace each chain back from its scan output to its scan input
step "scan chains"
set lengths {}
set seen 0
dict for {root chains} $scan_chains {
  foreach chain $chains {
    set length 0
    set source [scan_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    while {[string match *dbInst* $source] && $length <= [llength [$block getInsts]]} {
      incr length
      set source [scan_source [[$source findITerm SI] getNet]]
    }
    set start [expr {$source eq "" ? "logic" : [$source getName]}]
    puts "  chain $chain: $length flops from $start to scan_out\[$chain\]"
    if {$start ne "scan_in\[$chain\]"} {
      fail "chain $chain starts at $start, not scan_in\[$chain\]"
    }
    lappend lengths $length
    incr seen $length
  }
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {$seen != $flops} {
  fail "the chains hold $seen of $flops scan flops"
}
set lengths [lsort -integer $lengths]
if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
  fail "chain lengths $lengths are not balanced"
}

if {[llength $failures] > 0} {
  puts "check_floorplan: FAIL, [llength $failures] targets missed"
  exit 1
}
puts "check_floorplan: pass"
