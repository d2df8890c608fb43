# Scan flop swap

set stage_input pdn
source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop for its scan twin, keeping the name and the D, CLK and QN nets
step "swap flops"
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge size suffix]} {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]} {
      lappend left "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_$suffix] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops"

# Stop on a register that has no scan twin
if {[llength $left] > 0} {
  puts "registers without a scan twin:\n  [join $left "\n  "]"
  error "scan swap: [llength $left] registers left without scan"
}

global_connect
write_db $build/scan_swap.odb
step "wrote $build/scan_swap.odb"
