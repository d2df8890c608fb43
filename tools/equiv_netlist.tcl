# Netlist for the equivalence check

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# Take the scan outputs off, as off the reference
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# Feed every scan input from scan_en, which the check holds at 0, so the chains drop out
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $scan_enable
  }
}

# Remove the lockup latches and buffers that served only the chains
set removed 0
set swept 1
while {$swept > 0} {
  set swept 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB|DLL|DHL)} [[$inst getMaster] getName]]} {
      continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set loaded 1
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          set loaded 1
        }
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $inst
      incr swept
    }
  }
  incr removed $swept
}
puts "equiv: removed $removed cells that served only the scan chains"
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(EQUIV_NETLIST)
