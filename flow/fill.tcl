# Fill

set stage_input eco
source flow/setup.tcl

# Fill with plain fillers only, because decap cells placed after routing can break spacing to the wires
step "fill"
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Check the filled layout against the rules
step "routing checks"
drt::check_drc -output_file $build/fill_drc.rpt
if {![file exists $build/fill_drc.rpt]} {
  error "fill: the checker wrote no report"
}
set report [open $build/fill_drc.rpt]
set text [read $report]
close $report
set markers [regexp -all -line {^\s*violation type:} $text]
if {$markers == 0 && [string trim $text] ne ""} {
  error "fill: no marker could be read from the checker's report"
}
puts "  $markers DRC markers"

set summary [open $build/fill.summary w]
puts $summary "stage fill"
puts $summary "drc_markers $markers"
close $summary

write_db $build/fill.odb
write_def $build/fill.def
step "wrote $build/fill.odb"
