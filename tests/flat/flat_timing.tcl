# Flat timing of one mode

set level $::env(FLAT_LEVEL)
set netlists $::env(FLAT_NETLISTS)
set level_spef $::env(FLAT_SPEF)
set partition $::env(FLAT_PARTITION)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set sdc $::env(FLAT_SDC)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set corners {SS FF}
set physical_only {FILLER* TAPCELL* DECAP*}
set sample_count 5000
set failures {}

proc step {text} {
  puts "== [clock format [clock seconds] -format %H:%M:%S] $::mode: $text"
}

proc fail {text} {
  lappend ::failures $text
  puts "  FAIL $text"
}

# Run a command, failing on an error or on any warning that it prints
proc quiet {label command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    fail "$label: $message"
  }
  set problems [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $text]
  if {[llength $problems]} {
    fail "$label: [llength $problems] warnings or errors, first: [lindex $problems 0]"
    foreach line [lrange $problems 1 4] {
      puts "    $line"
    }
  }
}

proc corner_libraries {corner} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set lib $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
      if {![file exists $lib]} {
        set lib $lib.gz
      }
      lappend files $lib
    }
  }
  return $files
}

# Name the partition copy that holds a pin
# A partition timed by itself counts as one copy, so that its ports mark its boundary.
proc partition_of {name} {
  if {[string first / $name] < 0} {
    return ""
  }
  if {$::partition eq ""} {
    return self
  }
  set head [lindex [split $name /] 0]
  if {[dict exists $::partition_instances $head]} {
    return $head
  }
  return ""
}

proc format_ps {value} {
  if {abs($value) >= 1e20} {
    return none
  }
  return [format %.1f $value]
}

# Read cells of both corners and the SRAM
# The SRAM has a typical view only, so the same file serves both corners.
step "libraries"
set sram_lib $platform/lib/NLDM/fakeram7_64x256.lib
foreach corner $corners {
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
}
read_liberty $sram_lib

# Link the netlists
step "netlists $netlists"
set modules {}
set cell_types {}
foreach file $netlists {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {- name} [regexp -all -inline -line {^module\s+(\S+)\s*\(} $text] {
    dict set modules $name 1
  }
  foreach {- type} [regexp -all -inline -line {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text] {
    dict incr cell_types $type
  }
  read_verilog $file
}
link_design $level
dict for {type count} $cell_types {
  if {[dict exists $modules $type] || [llength [get_lib_cells -quiet */$type]]} {
    continue
  }
  set physical 0
  foreach pattern $physical_only {
    if {[string match $pattern $type]} {
      set physical 1
    }
  }
  if {!$physical} {
    fail "$count instances of $type have no Liberty view and no module"
  }
}
puts "  [dict size $cell_types] cell types, [sta::network_leaf_instance_count] leaf instances"

# Find the partition's copies
set partition_instances {}
if {$partition ne ""} {
  set expected [expr {[dict exists $cell_types $partition] ? [dict get $cell_types $partition] : 0}]
  foreach instance [get_cells -quiet -filter "ref_name == $partition" *] {
    dict set partition_instances [get_full_name $instance] 1
  }
  puts "  $partition copies: [dict keys $partition_instances]"
  if {[dict size $partition_instances] != $expected || $expected == 0} {
    fail "[dict size $partition_instances] copies of $partition linked, $expected in the netlist"
  }
}

# Set up one scene per corner, each in a mode of its own, so that the SRAM takes the derate of its corner and the port
# budgets take that corner's reference register, as at sign-off
foreach corner $corners {
  set_mode $corner
  define_scene $corner -mode $corner -liberty [concat [corner_libraries $corner] [list $sram_lib]]
}

# Compute delays once, so that library warnings stay out of the messages below
sta::find_delays

# Read parasitics, the partition's once per copy
step "parasitics"
if {$level_spef ne ""} {
  quiet "read $level_spef" [list read_spef $level_spef]
}
foreach instance [dict keys $partition_instances] {
  quiet "read $partition_spef into $instance" [list read_spef -path $instance $partition_spef]
}
quiet "delays on the parasitics" sta::find_delays

# Take the SRAM's factors by corner from the partition's constraints
# The top's constraints leave them out, because the top times the partitions by their views.
set handle [open constraints/ec_pair_common.sdc]
if {![regexp {lassign \[dict get \{(.*?)\n\} \$sram_corner\]} [read $handle] - sram_factors]} {
  fail "no SRAM factors in constraints/ec_pair_common.sdc"
  set sram_factors {}
}
close $handle

# Read constraints with the built tree, once for each corner
step "constraints $sdc"
set ::clock_tree_built 1
foreach corner $corners {
  set ::env(CORNER) $corner
  quiet "read $sdc at $corner" [list read_sdc -mode $corner $sdc]
  set_mode $corner
  set_propagated_clock [all_clocks]
  if {$partition ne "" && [dict exists $sram_factors $corner]} {
    lassign [dict get $sram_factors $corner] late early setup hold
    set sram_cells [get_lib_cells */fakeram7_64x256]
    set_timing_derate -late -cell_delay $late $sram_cells
    set_timing_derate -early -cell_delay $early $sram_cells
    set_timing_derate -late -cell_check $setup $sram_cells
    set_timing_derate -early -cell_check $hold $sram_cells
  }
}
unset -nocomplain ::env(CORNER)

# Read the level's parasitics again, since a load set after them is timed wrongly until then
if {$level_spef ne ""} {
  quiet "read $level_spef again" [list read_spef $level_spef]
}

# Check that every loaded net is annotated
step "annotation"
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
set partial 0
set loaded {}
foreach line [split [string trimright $text] \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line - count]} {
    set unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line - count]} {
    set partial $count
  } elseif {[regexp {^ (\S+)$} $line - name]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {[llength $net] && $net ne "NULL" && [llength [sta::net_load_pins $net]]} {
      lappend loaded $name
    }
  } else {
    fail "annotation report line not understood: $line"
  }
}
set file [open $out/${mode}_unannotated.txt w]
puts $file [join $loaded \n]
close $file
puts "  $unannotated drivers unannotated, $partial in part, [llength $loaded] of them with loads"
if {[llength $loaded]} {
  fail "[llength $loaded] drivers with loads have no parasitics, first [lindex $loaded 0], list in ${mode}_unannotated.txt"
}

# Report each corner
set summary [open $out/$mode.summary w]
foreach corner $corners {
  foreach {type side} {setup max hold min} {
    step "$type at $corner"
    set wns [sta::worst_slack -$side -scene $corner]
    set tns [sta::total_negative_slack -$side -scene $corner]
    if {abs($wns) >= 1e20} {
      fail "$type at $corner: no constrained path"
    }

    # Count the failing endpoints
    set failing {}
    foreach end [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 -group_path_count 1000000 \
                   -endpoint_path_count 1 -sort_by_slack] {
      if {[get_property $end slack] < 0} {
        dict set failing [get_full_name [get_property $end endpoint]] 1
      }
    }

    # Sort the worst endpoints into paths inside a partition, across its boundary and elsewhere
    set worst [dict create inside 1e30 boundary 1e30 own 1e30]
    set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count $sample_count \
                -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
      set from [partition_of [get_full_name [get_property $end startpoint]]]
      set to [partition_of [get_full_name [get_property $end endpoint]]]
      if {$from eq "" && $to eq ""} {
        set region own
      } elseif {$from eq $to} {
        set region inside
      } else {
        set region boundary
      }
      dict set worst $region [expr {min([dict get $worst $region], [get_property $end slack])}]
    }

    # Write the worst 20 endpoints' paths
    set ranked [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
    sta::redirect_file_begin $out/${mode}_${corner}_$type.rpt
    foreach entry [lrange $ranked 0 19] {
      sta::report_path_end [lindex $entry 1]
    }
    sta::redirect_file_end

    set row [list $mode $corner $type [format_ps $wns] [format_ps $tns] [dict size $failing] \
               [format_ps [dict get $worst inside]] [format_ps [dict get $worst boundary]] [format_ps [dict get $worst own]]]
    puts $summary [join $row " "]
    puts [format "  %s %s %s: WNS %s TNS %s, %d failing endpoints; worst inside partitions %s, across their boundary %s, elsewhere %s" {*}$row]
    if {$wns < 0} {
      fail "$type at $corner: WNS [format_ps $wns] ps, [dict size $failing] failing endpoints"
    }
  }
}
close $summary

# Check for unconstrained register inputs
# A path delay exception bounds some of them (the synchronizers' first stages), which check_setup still lists.
step "unconstrained endpoints"
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set register_pins {}
foreach pin [all_registers -data_pins] {
  dict set register_pins [get_full_name $pin] 1
}
set bounded {}
set unconstrained {}
set other {}
foreach line [split [string trimright $text] \n] {
  if {$line eq "" || [regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?\.$} $line]} {
    continue
  }
  if {![regexp {^  (\S+)$} $line - name]} {
    fail "check_setup line not understood: $line"
    continue
  }
  if {![dict exists $register_pins $name]} {
    lappend other $name
  } elseif {[llength [find_timing_paths -to [get_pins $name] -path_delay max -group_path_count 1]]} {
    lappend bounded $name
  } else {
    lappend unconstrained $name
  }
}
set file [open $out/${mode}_unconstrained.txt w]
foreach {label names} [list unconstrained $unconstrained "bounded by a path delay" $bounded "not a register input" $other] {
  foreach name $names {
    puts $file "$label: $name"
  }
}
close $file
puts "  [llength $unconstrained] register inputs unconstrained, [llength $bounded] bounded by a path delay, [llength $other] other endpoints"
if {[llength $unconstrained]} {
  fail "[llength $unconstrained] register inputs unconstrained, first [lindex $unconstrained 0]"
}

if {[llength $failures]} {
  puts "flat_timing: FAIL $mode, [llength $failures] problems"
  exit 1
}
puts "flat_timing: PASS $mode"
