# Clock report fault copy

source [file join [file dirname [info script]] stage.tcl]
open_stage $::env(CLOCK_FAULT_SOURCE)
set block [ord::get_db_block]

# Hang one SRAM clock pin on the clock port, ahead of the whole tree
set sram [lsearch -inline -glob [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}}] u_bank_x/u_sram/*u_macro]
set pin [[$block findInst $sram] findITerm A_CLK]
$pin disconnect
$pin connect [[$block findBTerm clk] getNet]
puts "clock_fault: $sram/A_CLK moved to the clk port net"

write_db $::env(CLOCK_FAULT_DB)
