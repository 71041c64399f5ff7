# Clock report fault copy

source [file join [file dirname [info script]] stage.tcl]
open_stage $::env(CLOCK_FAULT_SOURCE)
set block [ord::get_db_block]

# Hang one SRAM clock pin on the clock port, ahead of the whole tree
set pin [[$block findInst u_bank_x/u_sram/u_macro] findITerm A_CLK]
$pin disconnect
$pin connect [[$block findBTerm clk] getNet]
puts "clock_fault: u_bank_x/u_sram/u_macro/A_CLK moved to the clk port net"

write_db $::env(CLOCK_FAULT_DB)
