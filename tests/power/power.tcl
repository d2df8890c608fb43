# Power of the whole netlist from simulated activity

set top_netlist $::env(POWER_TOP_NETLIST)
set top_spef $::env(POWER_TOP_SPEF)
set partition_netlist $::env(POWER_PARTITION_NETLIST)
set partition_spef $::env(POWER_PARTITION_SPEF)
set sdc $::env(POWER_SDC)
set activity $::env(POWER_ACTIVITY)
set scope $::env(POWER_SCOPE)
set report $::env(POWER_REPORT)
set platform $::env(FLOW_HOME)/platforms/asap7

proc step {text} {
  puts "== [clock format [clock seconds] -format %H:%M:%S] power: $text"
}

proc fail {text} {
  puts "power: FAIL, $text"
  exit 1
}

# Read the slow corner
step "libraries at SS"
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set lib $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib
    if {![file exists $lib]} {
      set lib $lib.gz
    }
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# Link the top with every partition as netlist, not as its abstract
step "netlists"
read_verilog $partition_netlist
read_verilog $top_netlist
link_design gacrux_ec
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "ec_pair"} {
    lappend partitions [get_full_name $cell]
  }
}
if {[llength $partitions] != 8} {
  fail "found [llength $partitions] partition instances, expected 8"
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Read each level's extracted wires, the partition's once for every copy
step "parasitics"
if {$top_spef ne ""} {
  read_spef $top_spef
} else {
  puts "power: no parasitics at the top, its wires are estimated from pin loads alone"
}
foreach instance $partitions {
  read_spef -path $instance $partition_spef
}
sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated_drivers]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial_drivers]} {
  fail "parasitic annotation report not understood: $text"
}
puts "power: drivers without parasitics $unannotated_drivers, partly without $partial_drivers"

# Annotate the pins from the activity file
step "activity from $activity"
if {[catch {read_saif -scope $scope $activity} message]} {
  fail "activity not read: $message"
}
sta::redirect_string_begin
report_activity_annotation
set text [sta::redirect_string_end]
if {![regexp -line {^unannotated\s+(\d+)} $text -> missing]} {
  fail "activity annotation report not understood: $text"
}
if {![regexp -line {^saif\s+(\d+)} $text -> annotated]} {
  set annotated 0
}
set pins [expr {$annotated + $missing}]
puts [format "power: annotated %d of %d pins, %.2f%%" $annotated $pins [expr {100.0 * $annotated / max(1, $pins)}]]

# Report power by group
step "power"
report_power -digits 4
report_power -digits 4 -format json > $report
puts "power: annotated_pins $annotated"
puts "power: total_pins $pins"
puts "power: wrote $report"
