# Stage setup

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.cfg.tcl

# Report progress with a time stamp
proc step {text} {
  puts "\n== [clock format [clock seconds] -format %H:%M:%S] $::level: $text"
}

# Read technology and cells
step "read libraries ($corner)"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $extra_lefs {
  read_lef $lef
}

set lib_date {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {RVT LVT SLVT} {
  foreach {group date} $lib_date {
    set lib $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
    if {![file exists $lib]} {
      set lib $lib.gz
    }
    read_liberty $lib
  }
}
foreach lib [dict get $extra_libs $corner] {
  read_liberty $lib
}

# Load the design
if {$stage_input eq "netlist"} {
  read_verilog $build/synth.v
  link_design $level
} else {
  read_db $build/$stage_input.odb
}

# Read constraints, keeping their warnings for the checks
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
set sdc_warnings [regexp -all -line {^\[WARNING} $sdc_messages]

# Read wire values
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use $dont_use
set_thread_count $::env(THREADS)

# Pad cells where the settings ask for room around pins
if {[info exists cell_padding]} {
  set_placement_padding -global -left $cell_padding -right $cell_padding
}

# Write the figures of a stage for the run table
proc write_summary {stage} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set figures [dict create \
    stage $stage \
    wns_ps [format %.1f [sta::worst_slack -max]] \
    tns_ps [format %.1f [sta::total_negative_slack -max]] \
    hold_ps [format %.1f [sta::worst_slack -min]] \
    cells $cells \
    cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    utilization_pct [format %.1f [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
    slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]]
  set file [open $::build/$stage.summary w]
  dict for {key value} $figures {
    puts $file "$key $value"
    puts "  $key $value"
  }
  close $file
}
