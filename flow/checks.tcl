# Placement checks

set stage_input $::env(CHECK_STAGE)
source flow/setup.tcl
set block [ord::get_db_block]
set failures {}

# Check constraint warnings and endpoints
step "constraints"
if {$sdc_warnings > 0} {
  lappend failures "$sdc_warnings warnings while reading the constraints"
}
if {![check_setup -verbose -unconstrained_endpoints]} {
  lappend failures "unconstrained endpoints"
}

# Check that macros are fixed, inside the core and apart
step "macros"
set core [$block getCoreArea]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}
puts "  [llength $macros] macros"

# Check cell placement
step "placement"
if {[catch {check_placement -verbose} message]} {
  lappend failures "illegal placement: $message"
}

# Check supply nets and pins
step "supplies"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

if {[llength $failures] > 0} {
  puts "checks: FAIL\n  [join $failures "\n  "]"
  exit 1
}
puts "checks: pass"
