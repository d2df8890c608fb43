# Scan stitching by location

set stage_input place_global
source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# Follow a clock net back through gates and buffers to its port
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set next ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Rank a cell along a serpentine of bin rows from the pin edge, so that neighbours in a chain sit close
proc serpentine {inst} {
  lassign [$inst getLocation] x y
  set row [expr {int(($::pin_edge_y - $y) * $::pin_side / ($::scan_bin * 1000))}]
  if {$row % 2} {
    set x [expr {[$::core xMax] - $x}]
  }
  return [expr {$row * 1e7 + $x}]
}

# Count the serpentine's rows from the edge that holds the scan pins
set pin_y [[[$block findBTerm "scan_in\[[lindex $scan_chains 1 0]\]"] getBBox] yMax]
set pin_side [expr {$pin_y > ([$core yMin] + [$core yMax]) / 2 ? 1 : -1}]
set pin_edge_y [expr {$pin_side > 0 ? [$core yMax] : [$core yMin]}]

# Place a new cell roughly, for detailed placement to legalize
proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Collect the scan flops of each clock root
step "collect scan flops"
set flops [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  dict lappend flops [clock_root $clock_net] [list $edge [lindex [$inst getLocation] 0] $inst [$clock_net getName]]
}
dict for {root records} $flops {
  puts "  $root: [llength $records] flops"
  if {![dict exists $scan_chains $root]} {
    error "scan stitch: no chain takes the flops of clock $root"
  }
}

# Order and stitch each chain
set lockups 0
dict for {root chains} $scan_chains {
  step "stitch chains [join $chains ,] of $root"
  set records [dict get $flops $root]

  # Take falling-edge flops first, then each clock branch whole, branches and their flops from west to east
  set ordered {}
  foreach edge {L H} {
    set branches [dict create]
    foreach record [lsearch -all -inline -index 0 $records $edge] {
      dict lappend branches [lindex $record 3] $record
    }
    set centres {}
    dict for {branch members} $branches {
      set sum 0.0
      foreach record $members {
        set sum [expr {$sum + [lindex $record 1]}]
      }
      lappend centres [list [expr {$sum / [llength $members]}] $branch]
    }
    foreach centre [lsort -real -index 0 $centres] {
      foreach record [lsort -real -index 1 [dict get $branches [lindex $centre 1]]] {
        lappend ordered [lindex $record 2]
      }
    }
  }

  set count [llength $chains]
  set total [llength $ordered]
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set chain [lindex $chains $k]
    set length [expr {($total - $start) / ($count - $k)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]

    # Split the chain into runs of one clock branch
    set runs {}
    set run {}
    foreach inst $members {
      if {[llength $run] > 0 && [[[lindex $run end] findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
        lappend runs $run
        set run {}
      }
      lappend run $inst
    }
    lappend runs $run

    # Halve the longest run by x where the count is odd, so that the chain can return to the pin edge
    if {[llength $runs] % 2} {
      set longest 0
      for {set index 1} {$index < [llength $runs]} {incr index} {
        if {[llength [lindex $runs $index]] > [llength [lindex $runs $longest]]} {
          set longest $index
        }
      }
      set by_x [lmap record [lsort -integer -index 0 [lmap inst [lindex $runs $longest] {
        list [lindex [$inst getLocation] 0] $inst}]] {lindex $record 1}]
      set half [expr {[llength $by_x] / 2}]
      set runs [lreplace $runs $longest $longest [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]]
    }

    # Run away from the pin edge and back in turn, so that the chain starts and ends near its pins
    set members {}
    set index 0
    foreach run $runs {
      set path [lmap record [lsort -real -index 0 [lmap inst $run {list [serpentine $inst] $inst}]] {lindex $record 1}]
      if {$index % 2} {
        set path [lreverse $path]
      }
      lappend members {*}$path
      incr index
    }

    # Keep synchronizer first stages off the chain's end by moving the last other flop there
    set last [expr {[llength $members] - 1}]
    while {$sync_first_stage ne "" && $last > 0 && [string match $sync_first_stage [[lindex $members $last] getName]]} {
      incr last -1
    }
    if {$last < [llength $members] - 1} {
      set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
    }

    # Keep them off the end of each clock branch's run too, by swapping with the flop before
    # A lockup latch after a first stage takes its output outside the scan multiplexer, which the crossing check refuses.
    for {set index [expr {[llength $members] - 2}]} {$sync_first_stage ne "" && $index > 0} {incr index -1} {
      set inst [lindex $members $index]
      set clock_net [[$inst findITerm CLK] getNet]
      set other [lindex $members [expr {$index - 1}]]
      if {[string match $sync_first_stage [$inst getName]]
          && [[[lindex $members [expr {$index + 1}]] findITerm CLK] getNet] ne $clock_net
          && [[$other findITerm CLK] getNet] eq $clock_net && ![string match $sync_first_stage [$other getName]]} {
        set members [lreplace $members [expr {$index - 1}] $index $inst $other]
      }
    }

    set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_inst ""
    foreach inst $members {
      set clock_net [[$inst findITerm CLK] getNet]

      # Hold the bit for half a cycle where the chain changes clock branch, next to the flop that
      # takes it, so that the half-cycle path stays short
      if {$previous_inst ne ""} {
        set previous_clock [[$previous_inst findITerm CLK] getNet]
        if {$previous_clock ne $clock_net} {
          set latch_master [expr {[string match SDFL* [[$previous_inst getMaster] getName]] ? "DHLx1_ASAP7_75t_R" : "DLLx1_ASAP7_75t_R"}]
          set latch [odb::dbInst_create $block [$db findMaster $latch_master] "scan_lockup_${chain}_$lockups"]
          set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
          [$latch findITerm D] connect $previous_net
          [$latch findITerm CLK] connect $previous_clock
          [$latch findITerm Q] connect $latch_net
          place_at $latch {*}[$inst getLocation]
          set previous_net $latch_net
          incr lockups
        }
      }

      [$inst findITerm SI] connect $previous_net
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_[$inst getName]_qn"]
      }
      set previous_net [$output getNet]
      set previous_inst $inst
    }

    # Drive the scan output from the chain's last flop, in place of its tie
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous_net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
    puts "  chain $chain: [llength $members] flops, scan_in\[$chain\] to scan_out\[$chain\]"
  }
}
puts "lockup latches: $lockups"

global_connect
write_db $build/scan_stitch.odb
step "wrote $build/scan_stitch.odb"
