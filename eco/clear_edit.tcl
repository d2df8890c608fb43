# Coefficient clear ECO on the released partition

set stage_input start
source flow/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# Index the released cells by their plain names, and registers also by their RTL names
set released [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict set released $name $inst
  if {[regexp {^([^$]+)\$_} $name -> register]} {
    dict set released $register $inst
  }
}

proc cell {name} {
  if {![dict exists $::released $name]} {
    error "clear ECO: no cell $name in the released netlist"
  }
  return [dict get $::released $name]
}

proc pin_net {name pin} {
  set net [[[cell $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "clear ECO: $name/$pin is not connected"
  }
  return $net
}

# Keep every net whose connections change, for the incremental route
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# Add a cell with its connections, the last pin being its output, and return the output net
set added {}
proc gate {name master args} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] clear_eco_$name]
  set output [odb::dbNet_create $::block clear_$name]
  foreach {pin net} [lrange $args 0 end-1] {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  [$inst findITerm [lindex $args end]] connect $output
  touch $output
  lappend ::added $inst
  return $output
}

# Move a pin of a released cell to another net
proc rewire {name pin net} {
  set iterm [[cell $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Find the true output of a register: an inverter on its QN, or a new one
proc q {register} {
  set qn [pin_net $register QN]
  foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} [$qn getITerms]] {
    set inst [$iterm getInst]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A" && [regexp {^INVx} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return [gate [string map {. _ [ _ ] {}} $register]_q INVx1_ASAP7_75t_R A $qn Y]
}

step "released signals"
set reset [q reset_n]
set bist_n [pin_net bist_sel_reg QN]
set request [q csr_req_reg]
set write [q csr_we_reg]
set write_n [pin_net csr_we_reg QN]
set data0 [q {csr_wdata_reg[0]}]
set answer_n [pin_net coef.answer QN]
for {set bit 0} {$bit < 10} {incr bit} {
  set address_n($bit) [pin_net "csr_addr_reg\[$bit\]" QN]
}
set address8 [q {csr_addr_reg[8]}]
set phase_n0 [pin_net {phase[0]} QN]
set phase_n1 [pin_net {phase[1]} QN]
set phase2 [q {phase[2]}]

# Add the clear's registers as scan flops; their clock and scan pins are stitched below
step "clear registers"
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
set registers {busy {clear.busy$_SDFF_PP0_} row0 {clear.row\[0\]$_SDFFE_PP0P_}
  row1 {clear.row\[1\]$_SDFFE_PP0P_} row2 {clear.row\[2\]$_SDFFE_PP0P_}}
foreach {key name} $registers {
  set flop($key) [odb::dbInst_create $block $flop_master $name]
  set state_n($key) [odb::dbNet_create $block clear_${key}_n]
  [$flop($key) findITerm QN] connect $state_n($key)
  lappend added $flop($key)
}
set busy [gate busy INVx1_ASAP7_75t_R A $state_n(busy) Y]
set row0 [gate row0 INVx1_ASAP7_75t_R A $state_n(row0) Y]
set row1 [gate row1 INVx1_ASAP7_75t_R A $state_n(row1) Y]
set row2 [gate row2 INVx1_ASAP7_75t_R A $state_n(row2) Y]

# Decide a zero write in each write slot while the clear runs
step "clear sequencer"
set decide_write [gate decide_write NOR3x1_ASAP7_75t_R A $phase_n1 B $phase_n0 C $phase2 Y]
set write_zero [gate write_zero AND4x1_ASAP7_75t_R A $busy B $decide_write C $bist_n D $reset Y]
set write_zero_n [gate write_zero_n INVx1_ASAP7_75t_R A $write_zero Y]

# Decode a write of 1 to COEF_CLEAR at 0x005
set high_zero [gate address_high_zero AND5x1_ASAP7_75t_R \
  A $address_n(9) B $address_n(8) C $address_n(7) D $address_n(6) E $address_n(5) Y]
set low_zero [gate address_low_zero AND5x1_ASAP7_75t_R \
  A $high_zero B $address_n(4) C $address_n(3) D $address_n(1) E $request Y]
set low_one [gate address_low_one NOR2x1_ASAP7_75t_R A $address_n(2) B $address_n(0) Y]
set clear_request [gate clear_request AND2x2_ASAP7_75t_R A $low_zero B $low_one Y]
set start [gate start AND3x1_ASAP7_75t_R A $clear_request B $write C $data0 Y]

# Run until the write of row 4, and stop at BIST or reset
set running [gate running NAND2x1_ASAP7_75t_R A $decide_write B $row2 Y]
set busy_hold [gate busy_hold AO22x1_ASAP7_75t_R A1 $busy A2 $running B1 $state_n(busy) B2 $start Y]
set busy_next [gate busy_next AND3x1_ASAP7_75t_R A $busy_hold B $reset C $bist_n Y]

# Count the rows from 0
set toggle0 [gate row0_toggle XNOR2x1_ASAP7_75t_R A $state_n(row0) B $write_zero Y]
set row0_next [gate row0_next AND2x2_ASAP7_75t_R A $busy B $toggle0 Y]
set carry1_n [gate carry1_n OR2x2_ASAP7_75t_R A $write_zero_n B $state_n(row0) Y]
set toggle1 [gate row1_toggle XOR2x1_ASAP7_75t_R A $state_n(row1) B $carry1_n Y]
set row1_next [gate row1_next AND2x2_ASAP7_75t_R A $busy B $toggle1 Y]
set carry2_n [gate carry2_n OR2x2_ASAP7_75t_R A $carry1_n B $state_n(row1) Y]
set toggle2 [gate row2_toggle XOR2x1_ASAP7_75t_R A $state_n(row2) B $carry2_n Y]
set row2_next [gate row2_next AND2x2_ASAP7_75t_R A $busy B $toggle2 Y]

foreach {key net} [list busy $busy_next row0 $row0_next row1 $row1_next row2 $row2_next] {
  [$flop($key) findITerm D] connect $net
}

# Answer COEF_CLEAR and refuse coefficient accesses while the clear runs
step "register file"
set coef_range [gate coef_range AO21x1_ASAP7_75t_R A1 $address_n(6) A2 $address_n(5) B $address_n(7) Y]
set coef_select [gate coef_select AND3x1_ASAP7_75t_R A $coef_range B $address_n(9) C $address8 Y]
set coef_refused [gate coef_refused AND4x1_ASAP7_75t_R A $coef_select B $request C $bist_n D $busy Y]
set ack_next [gate ack_next AO21x1_ASAP7_75t_R A1 $coef_refused A2 $reset B [pin_net regs.csr_ack D] Y]
rewire regs.csr_ack D $ack_next
set error_changes [gate error_changes OR2x2_ASAP7_75t_R A $coef_refused B $clear_request Y]
set error_flip [gate error_flip AND3x1_ASAP7_75t_R A $error_changes B $reset C $answer_n Y]
set error_next [gate error_next XOR2x1_ASAP7_75t_R A [pin_net regs.csr_err D] B $error_flip Y]
rewire regs.csr_err D $error_next
set status_read [gate status_read AND5x1_ASAP7_75t_R A $clear_request B $write_n C $busy D $reset E $answer_n Y]
set rdata0_next [gate rdata0_next OR2x2_ASAP7_75t_R A [pin_net {regs.csr_rdata[0]} D] B $status_read Y]
rewire {regs.csr_rdata[0]} D $rdata0_next

# Hold a coefficient access in IDLE while the clear runs, at the start term of the sequencer and its request gate
step "coefficient sequencer"
set start_idle [pin_net coef.request_gate.gate ENA]
set start_loads [lmap iterm [$start_idle getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set start_kept [gate coef_start AND2x2_ASAP7_75t_R A $start_idle B $state_n(busy) Y]
foreach iterm $start_loads {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  $iterm disconnect
  [$inst findITerm $pin] connect $start_kept
}

# Write zeros in each bank through the BIST pattern path, and keep no write job while the clear runs
# The pattern and BIST-select registers sit by their SRAM, away from the rest, so each bank has its own copy of the
# write decision there.
foreach bank {0 1} {
  step "bank $bank"
  set prefix "banks\[$bank\].bank_unit"
  foreach register {sram_ce sram_we} {
    rewire $prefix.$register D [gate b${bank}_$register OR2x2_ASAP7_75t_R A [pin_net $prefix.$register D] B $write_zero Y]
  }
  foreach bit {0 1 2} {
    set row [set row$bit]
    rewire "$prefix.sram_addr\[$bit\]" D [gate b${bank}_sram_addr$bit AO22x1_ASAP7_75t_R \
      A1 $write_zero A2 $row B1 $write_zero_n B2 [pin_net "$prefix.sram_addr\[$bit\]" D] Y]
  }
  rewire $prefix.job_due D [gate b${bank}_job_due AND2x2_ASAP7_75t_R A [pin_net $prefix.job_due D] B $state_n(busy) Y]
  set local [gate b${bank}_write_zero BUFx2_ASAP7_75t_R A $write_zero Y]
  set local_n [gate b${bank}_write_zero_n INVx1_ASAP7_75t_R A $local Y]
  rewire $prefix.sram_bist D [gate b${bank}_sram_bist OR2x2_ASAP7_75t_R A [pin_net $prefix.sram_bist D] B $local Y]
  rewire $prefix.sram_pattern D [gate b${bank}_sram_pattern AND2x2_ASAP7_75t_R \
    A [pin_net $prefix.sram_pattern D] B $local_n Y]
}
puts "  [llength $added] cells added"

# Place each new cell on free sites nearest the cells that drive it and that it drives, moving no released cell
step "placement on free sites"
set new_cells [dict create]
foreach inst $added {
  dict set new_cells [$inst getName] 1
}
proc centre {inst targets} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$other isOutputSignal] == $output} {
        continue
      }
      if {[dict exists $::new_cells [$peer getName]]} {
        if {![dict exists $targets [$peer getName]]} {
          continue
        }
        lassign [dict get $targets [$peer getName]] x y
      } else {
        lassign [$peer getLocation] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  return [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : {}}]
}
set targets [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  set next [dict create]
  foreach inst $added {
    set point [centre $inst $targets]
    if {$point ne ""} {
      dict set next [$inst getName] $point
    }
  }
  set targets $next
}

# Map each row's cells, fillers apart from the rest
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex $rows 0 1] getSite] getHeight]
set site_width [[[lindex $rows 0 1] getSite] getWidth]
set occupants [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set filler [string match FILLER* [[$inst getMaster] getName]]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupants $y [list [$box xMin] [$box xMax] $filler $inst]
  }
}

# Find the run of fillers nearest a point that holds a cell of the width given
proc free_span {width x y} {
  set best {}
  set best_cost 1e12
  foreach record $::rows {
    lassign $record row_y row
    set dy [expr {abs($row_y - $y)}]
    if {$dy >= $best_cost} {
      continue
    }
    set spans {}
    set start ""
    set end ""
    foreach item [lsort -integer -index 0 [dict get $::occupants $row_y]] {
      lassign $item x0 x1 filler
      if {$filler && $start ne "" && $x0 == $end} {
        set end $x1
      } else {
        if {$start ne ""} {
          lappend spans [list $start $end]
        }
        set start [expr {$filler ? $x0 : ""}]
        set end [expr {$filler ? $x1 : ""}]
      }
    }
    if {$start ne ""} {
      lappend spans [list $start $end]
    }
    foreach span $spans {
      lassign $span x0 x1
      if {$x1 - $x0 < $width} {
        continue
      }
      set want [expr {$x0 + int(round(double($x - $x0) / $::site_width)) * $::site_width}]
      set at [expr {min(max($want, $x0), $x1 - $width)}]
      set cost [expr {abs($at - $x) + $dy}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $at $row_y $row]
      }
    }
  }
  return $best
}

# Place the cells with the most released neighbours first
set removed_fillers {}
set order [lsort -real -index 1 [lmap inst $added {
  list $inst [expr {[dict exists $targets [$inst getName]] ? 0 : 1}]}]]
foreach record $order {
  set inst [lindex $record 0]
  if {![dict exists $targets [$inst getName]]} {
    error "clear ECO: [$inst getName] has no placed neighbour"
  }
  lassign [dict get $targets [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  set span [free_span $width $x $y]
  if {$span eq ""} {
    error "clear ECO: no free span for [$inst getName]"
  }
  lassign $span at row_y row
  set kept {}
  foreach item [dict get $occupants $row_y] {
    lassign $item x0 x1 filler other
    if {$filler && $x0 < $at + $width && $x1 > $at} {
      lappend removed_fillers [$other getName]
      odb::dbInst_destroy $other
    } else {
      lappend kept $item
    }
  }
  lappend kept [list $at [expr {$at + $width}] 0 $inst]
  dict set occupants $row_y $kept
  $inst setOrient [$row getOrient]
  $inst setLocation $at $row_y
  $inst setPlacementStatus PLACED
  dict set targets [$inst getName] [list $at $row_y]
}
puts "  [llength $added] cells placed, [llength $removed_fillers] fillers removed"

# Stitch each new flop into a chain, the shortest first, between two flops of one leaf of the ungated clock
# tree, which also clocks the SRAM port registers, so that the clear runs whatever the gated branches do
step "scan stitch"
proc ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CLKBUF)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set port_clocks [dict create]
dict for {name inst} $released {
  if {[regexp {^banks\[[01]\]\.bank_unit\.sram_[a-z]+(\[[0-9]+\])?$} $name] && [$inst findITerm CLK] ne "NULL"} {
    set net [[$inst findITerm CLK] getNet]
    if {![ungated $net]} {
      error "clear ECO: SRAM port register $name is on a gated clock"
    }
    dict set port_clocks [$net getName] 1
  }
}
puts "  SRAM port registers on the ungated leaves [join [lsort [dict keys $port_clocks]] {, }]"

# Find the next scan input on a net, through up to four buffers or inverters
proc next_scan_input {net depth} {
  set through {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
      return [list $inst $net]
    }
    if {[regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
      lappend through [[$inst findITerm Y] getNet]
    }
  }
  if {$depth > 0} {
    foreach output $through {
      set found [next_scan_input $output [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Follow a chain from its scan input to its scan output, listing each link and the net at its scan input
proc chain_links {chain} {
  set links {}
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  while {[set found [next_scan_input $net 4]] ne ""} {
    lassign $found next input_net
    lappend links [list $previous $next $input_net [expr {$input_net eq $net}]]
    set previous $next
    set net [[$next findITerm [expr {[string match scan_lockup_* [$next getName]] ? "Q" : "QN"}]] getNet]
  }
  return $links
}
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set links [chain_links $chain]
  lappend lengths [llength [lsearch -all -inline -not -glob [lmap link $links {[lindex $link 1] getName}] scan_lockup_*]]
}
puts "  chain lengths before: $lengths"

# Take the clock and scan enable of the nearest SRAM port register, and enter the chain before a flop of that
# clock, or else after a lockup latch or the scan input, with a lockup latch of its own
set lockups {}
foreach key {busy row0 row1 row2} {
  set shortest 0
  for {set chain 1} {$chain < 4} {incr chain} {
    if {[lindex $lengths $chain] < [lindex $lengths $shortest]} {
      set shortest $chain
    }
  }
  lassign [$flop($key) getLocation] x y
  set nearest ""
  set nearest_distance 1e12
  dict for {name inst} $released {
    if {[regexp {^banks\[[01]\]\.bank_unit\.sram_[a-z]+(\[[0-9]+\])?$} $name] && [$inst findITerm CLK] ne "NULL"} {
      lassign [$inst getLocation] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $inst
      }
    }
  }
  set clock [[$nearest findITerm CLK] getNet]
  set best ""
  set best_cost 1e12
  foreach link [chain_links $shortest] {
    lassign $link from to net direct
    if {!$direct || [string match scan_lockup_* [$to getName]]} {
      continue
    }
    if {$from ne "" && ![string match scan_lockup_* [$from getName]] && [[$from findITerm CLK] getNet] ne $clock} {
      continue
    }
    set latch [expr {[[$to findITerm CLK] getNet] ne $clock}]
    lassign [$to getLocation] tx ty
    set cost [expr {abs($tx - $x) + abs($ty - $y) + $latch * 50000}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $from $to $net $latch]
    }
  }
  if {$best eq ""} {
    error "clear ECO: chain $shortest has no place for [$flop($key) getName]"
  }
  lassign $best from to net latch
  [$flop($key) findITerm CLK] connect $clock
  [$flop($key) findITerm SE] connect [[$nearest findITerm SE] getNet]
  [$flop($key) findITerm SI] connect $net
  set output $state_n($key)
  if {$latch} {
    set name scan_lockup_clear_$key
    set inst [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] $name]
    set output [odb::dbNet_create $block ${name}_q]
    [$inst findITerm D] connect $state_n($key)
    [$inst findITerm CLK] connect $clock
    [$inst findITerm Q] connect $output
    lappend added $inst
    lappend lockups $inst
    touch $output
    lassign [$to getLocation] tx ty
    lassign [free_span [[$inst getMaster] getWidth] $tx $ty] at row_y row
    foreach item [dict get $occupants $row_y] {
      lassign $item x0 x1 filler other
      if {$filler && $x0 < $at + [[$inst getMaster] getWidth] && $x1 > $at} {
        lappend removed_fillers [$other getName]
        odb::dbInst_destroy $other
      }
    }
    dict set occupants $row_y [concat [lmap item [dict get $occupants $row_y] {
      expr {[lindex $item 2] && [lindex $item 0] < $at + [[$inst getMaster] getWidth] && [lindex $item 1] > $at ? [continue] : $item}
    }] [list [list $at [expr {$at + [[$inst getMaster] getWidth]}] 0 $inst]]]
    $inst setOrient [$row getOrient]
    $inst setLocation $at $row_y
    $inst setPlacementStatus PLACED
  }
  [$to findITerm SI] disconnect
  [$to findITerm SI] connect $output
  touch $net
  touch $clock
  touch [[$nearest findITerm SE] getNet]
  lset lengths $shortest [expr {[lindex $lengths $shortest] + 1}]
  puts "  [$flop($key) getName] into chain $shortest before [$to getName], clock [$clock getName][expr {$latch ? ", with a lockup latch" : ""}]"
}
puts "  chain lengths after: $lengths"
global_connect
check_placement -verbose

# Route the touched nets again, the rest as released
step "incremental route of [dict size $touched] nets"
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build/clear_congestion.rpt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $build/clear_drc.rpt -verbose 1

# Write the edit report
set report [open $build/clear_edit.rpt w]
puts $report "cells added [llength $added]"
puts $report "fillers removed [llength $removed_fillers]"
puts $report "nets routed again [dict size $touched]"
puts $report "chain lengths $lengths"
foreach inst $added {
  lassign [$inst getLocation] x y
  set pins [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" || [$net getSigType] ne "SIGNAL" ? [continue] : "[[$iterm getMTerm] getName]=[$net getName]"}
  }]
  puts $report [format "%-40s %-22s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [join $pins " "]]
}
puts $report "fillers: [join $removed_fillers { }]"
close $report

write_db $build/eco.odb
step "wrote $build/eco.odb"
