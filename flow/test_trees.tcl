# Test-control trees by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Locate a pin, or its cell's centre where the pin has no shape
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Centre a cell on a point
proc place_cell {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Move each clock gate to the centre of its registers
# The tree builder moves every gate there, up to 300 um at the top, so a tree built to the gates' placed
# positions would leave their test inputs at the far end of a long wire.
step "clock gates to their registers"
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst isFixed]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_xy $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count > 0} {
    place_cell $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    incr moved_gates
  }
}
detailed_placement
puts "  $moved_gates clock gates placed at their registers"

# Collect the loads behind every buffer and inverter of a net, each with its polarity
proc tree_loads {net inverted {follow_kept 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    if {[regexp {^(BUF|INV)x} $master] && ($follow_kept || ![$inst isDoNotTouch]) && $output ne "NULL" &&
        [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] == 0} {
      lappend ::tree_cells $inst
      lappend loads {*}[tree_loads [$output getNet] [expr {$inverted ^ [string match INV* $master]}] $follow_kept]
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return $loads
}

# Split nodes {x y iterm} in halves across their longer side until each group is few and small enough
proc bisect {nodes span} {
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $nodes] <= $::scan_fanout && $width + $height <= $span} {
    return [list $nodes]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $nodes]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $span] [bisect [lrange $sorted $half end] $span]]
}

# Add a tree buffer at a point, driving a new net
proc tree_buffer {master x y} {
  set name ${::tree_prefix}_[incr ::tree_count]
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
  lappend ::new_cells $buffer
  set net [odb::dbNet_create $::block ${name}_net]
  [$buffer findITerm Y] connect $net
  place_cell $buffer $x $y
  return [list $x $y [$buffer findITerm A] $net]
}

# Drive a node from a net, with repeaters every scan_wire um along the way
proc reach {net x y node} {
  lassign $node to_x to_y iterm
  set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
  set steps [expr {int(ceil($length / ($::scan_wire * $::dbu)))}]
  for {set step 1} {$step < $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set repeater [tree_buffer $::scan_trunk_buffer [expr {$x + ($to_x - $x) * $fraction}] [expr {$y + ($to_y - $y) * $fraction}]]
    [lindex $repeater 2] connect $net
    set net [lindex $repeater 3]
    lassign $repeater x y
  }
  $iterm connect $net
}

# Join nodes under one buffer where up to four lie close, else halve them and join the halves
proc join_nodes {nodes} {
  if {[llength $nodes] == 1} {
    return [lindex $nodes 0]
  }
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $nodes] > 4 || $width + $height > $::scan_wire * $::dbu} {
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $nodes]
    set half [expr {[llength $sorted] / 2}]
    set nodes [list [join_nodes [lrange $sorted 0 [expr {$half - 1}]]] [join_nodes [lrange $sorted $half end]]]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap node $nodes {lindex $node 0}]] / double([llength $nodes])}]
  set y [expr {[tcl::mathop::+ {*}[lmap node $nodes {lindex $node 1}]] / double([llength $nodes])}]
  set buffer [tree_buffer $::scan_trunk_buffer $x $y]
  foreach node $nodes {
    reach [lindex $buffer 3] $x $y $node
  }
  return $buffer
}

# Buffer the loads in small groups, join the groups' buffers pairwise up to one, and reach that from the driver
proc build_tree {net x y loads prefix} {
  set ::tree_prefix $prefix
  set ::tree_count 0
  set leaves {}
  foreach group [bisect [lmap iterm $loads {concat [pin_xy $iterm] [list $iterm]}] [expr {$::scan_span * $::dbu}]] {
    set count [llength $group]
    set leaf [tree_buffer $::scan_buffer [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 0}]] / double($count)}] \
      [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / double($count)}]]
    foreach node $group {
      [lindex $node 2] connect [lindex $leaf 3]
    }
    lappend leaves $leaf
  }
  reach $net $x $y [join_nodes $leaves]
  puts "  $prefix: [llength $leaves] leaf groups, $::tree_count buffers"
}

# Rebuild each test control from its port: take off the buffers and inverters that synthesis and earlier stages
# left, then a buffer at the port, a tree to the loads of its polarity, and one behind an inverter to the others
# Mark every tree cell dont_touch, because the later repairs time the controls as constants and removed half of the
# top's scan_en tree when it was left free.
foreach control $test_trees {
  step "$control tree"
  set port [$block findBTerm $control]
  set port_net [$port getNet]
  set ::tree_cells {}
  set loads [tree_loads $port_net 0]
  foreach load $loads {
    [lindex $load 0] disconnect
  }
  set removed [llength $::tree_cells]
  set old_nets [lmap inst $::tree_cells {[$inst findITerm Y] getNet}]
  foreach inst $::tree_cells {
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set direct [lmap load $loads {expr {[lindex $load 1] ? [continue] : [lindex $load 0]}}]
  set inverted [lmap load $loads {expr {[lindex $load 1] ? [lindex $load 0] : [continue]}}]
  puts "  removed $removed buffers and inverters, [llength $direct] direct and [llength $inverted] inverted loads"

  # Buffer the port where it enters
  lassign [$port getFirstPinLocation] - port_x port_y
  set root [odb::dbInst_create $block [$db findMaster $scan_trunk_buffer] ${control}_tree_root]
  set ::new_cells [list $root]
  set root_net [odb::dbNet_create $block ${control}_tree_root_net]
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $root_net
  place_cell $root $port_x $port_y
  if {[llength $direct] > 0} {
    build_tree $root_net $port_x $port_y $direct ${control}_tree
  }
  if {[llength $inverted] > 0} {
    set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter] ${control}_tree_invert]
    lappend ::new_cells $inverter
    set inverted_net [odb::dbNet_create $block ${control}_tree_invert_net]
    [$inverter findITerm A] connect $root_net
    [$inverter findITerm Y] connect $inverted_net
    place_cell $inverter $port_x $port_y
    build_tree $inverted_net $port_x $port_y $inverted ${control}_tree_inverted
  }
  foreach inst $::new_cells {
    $inst setDoNotTouch 1
  }
}
global_connect
detailed_placement

# Report the worst pin slew of each test-control tree
proc report_test_trees {label} {
  foreach control $::test_trees {
    set worst 0.0
    set worst_pin ""
    set ::tree_cells {}
    set pins [lmap load [tree_loads [[$::block findBTerm $control] getNet] 0 1] {lindex $load 0}]
    foreach inst $::tree_cells {
      lappend pins [$inst findITerm A]
    }
    foreach iterm $pins {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
    puts [format "  %s %s: %d loads, %d tree cells, worst slew %.1f ps at %s" $label $control \
      [expr {[llength $pins] - [llength $::tree_cells]}] [llength $::tree_cells] $worst $worst_pin]
  }
}
