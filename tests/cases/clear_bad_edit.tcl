# Wrong ECO edit for the equivalence check: bank 0's SRAM enable takes busy in place of the write decision

read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set gate [$block findInst clear_eco_b0_sram_ce]
set busy [$block findNet clear_busy]
if {$gate eq "NULL" || $busy eq "NULL"} {
  error "clear_bad_edit: clear_eco_b0_sram_ce or clear_busy is missing"
}
set pin [$gate findITerm B]
$pin disconnect
$pin connect $busy
write_db $::env(BAD_OUTPUT)
puts "clear_bad_edit: clear_eco_b0_sram_ce/B moved to clear_busy"
