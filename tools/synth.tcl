# Synthesis of one level

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.cfg.tcl
puts "synth: $level into $build"
set_thread_count $::env(THREADS)

# Read the slow corner, SRAM last since the first library sets the units
set lib_date {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt $synth_vts {
  foreach {group date} $lib_date {
    set lib $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib
    if {![file exists $lib]} {
      set lib $lib.gz
    }
    read_liberty -dont_use $dont_use $lib
  }
}
foreach lib $synth_extra_libs {
  read_liberty $lib
}

# Keep registers as written, in their own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
foreach box $synth_blackboxes {
  read_rtl -blackbox $box
}
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach word $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $word
  }
}
read_rtl -top $level {*}$parameters {*}$::env(SYNTH_FILES)
link_design $level
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build, with the stages that guide the equivalence check
synthesize -effort $synth_effort -stages $build/stages -removed $build/synth_removed.txt
report_results
report_cell_usage > $build/synth_cells.rpt
report_checks -path_count 20 > $build/synth_paths.rpt
write_netlist $build/synth.v
puts "synth: wrote $build/synth.v"
