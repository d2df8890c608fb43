# Clock arrival by register group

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
set clock_name clk
# Clocks, resets, the TAP and the tck chain's scan pins have no budget from the mean of clk, so they mark no port registers
set unbudgeted_ports {clk tck rst_n trst_n tms tdi tdo scan_in[33] scan_out[33]}

proc step {text} {
  puts "== [clock format [clock seconds] -format %H:%M:%S] $::mode: $text"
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

# Load both levels
step "libraries and netlists"
set sram_lib $platform/lib/NLDM/fakeram7_64x256.lib
foreach corner $corners {
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
}
read_liberty $sram_lib
foreach file $netlists {
  read_verilog $file
}
link_design $level
foreach corner $corners {
  define_scene $corner -mode default -liberty [concat [corner_libraries $corner] [list $sram_lib]]
}
sta::find_delays

step "parasitics and constraints"
read_spef $level_spef
set partition_instances [lmap cell [get_cells -quiet -filter "ref_name == $partition" *] {get_full_name $cell}]
foreach instance $partition_instances {
  read_spef -path $instance $partition_spef
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $level_spef

# Mark the top's registers on port paths
step "port registers"
set data_ports {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $unbudgeted_ports} {
    lappend data_ports $port
  }
}
set port_registers {}
set inputs [lmap port $data_ports {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
set outputs [lmap port $data_ports {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
  set name [get_full_name $pin]
  if {[string first / $name] >= 0} {
    dict set port_registers [file dirname $name] 1
  }
}

# Time the registers that the mean arrival counts, as the constraints find them, midway between early and late
step "arrivals"
set sinks [::clock_arrival::sinks $clock_name]
set groups {}
foreach corner $corners {
  dict for {pin time} [dict get $sinks $corner] {
    set name [get_full_name $pin]
    set head [lindex [split $name /] 0]
    set cell [file dirname $name]
    if {$head in $partition_instances} {
      set group $head
    } elseif {[dict exists $port_registers $cell]} {
      set group "top port"
    } else {
      set group "top other"
    }
    dict lappend groups [list $corner $group] $time
    dict lappend groups [list $corner all] $time
  }
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  return [expr {($count % 2) ? [lindex $sorted [expr {$count / 2}]] \
                  : ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# Write each group's range and the partitions' clock pins
set file [open $out/${mode}_arrivals.txt w]
puts $file "# Clock arrival of $clock_name at register clock pins, ps, midway between early and late, mode $mode"
puts $file "corner group registers min median mean max"
foreach corner $corners {
  foreach key [lsort [dict keys $groups [list $corner *]]] {
    set group [lindex $key 1]
    set values [dict get $groups $key]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set row [format "%s %s %d %.1f %.1f %.1f %.1f" $corner [string map {" " _} $group] [llength $values] \
               [tcl::mathfunc::min {*}$values] [median $values] $mean [tcl::mathfunc::max {*}$values]]
    puts $file $row
    puts "  $row"
  }
  foreach instance $partition_instances {
    set pin [get_pins $instance/$clock_name]
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    set text [sta::redirect_string_end]
    if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text - early late]} {
      set row [format "%s pin %s/%s %.1f to %.1f" $corner $instance $clock_name $early $late]
      puts $file $row
      puts "  $row"
    }
  }
}
close $file
puts "arrivals: written $out/${mode}_arrivals.txt"
