# ECO repair on the routed wires

source [file join [file dirname [info script]] .. flow stage.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $route_threads
set ::clock_tree_built 1
open_corners eco_routed.odb
set block [ord::get_db_block]

# Take back the start layout's cells
set start_cells [dict create]
set report [open [file join $layout_dir eco_start_cells.txt]]
while {[gets $report line] >= 0} {
    dict set start_cells [lindex $line 0] [lindex $line 1]
}
close $report

# Time the routed wires
set spef [file join $layout_dir eco_routed.spef]
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
read_spef $spef
report_corners eco_routed

# Repair what the routed wires of the new nets broke
# Legalizing the new cells among the locked start cells moved some of them away from where repair planned them,
# so a few new nets came out longer than their global routes.
remove_fillers
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
lock_start_cells 1
hold_start_cells 1
set before [net_pins]
repair_design -cap_margin 10 -slew_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
set sram_clocks [get_pins -of_objects [get_cells -hier -filter "ref_name == $sram_master"] -filter "name == A_CLK"]
set_clock_uncertainty -hold [expr {$sram_hold_margin + 0.05}] $sram_clocks
set_dont_use $hold_unused_cells
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
unset_dont_use $hold_unused_cells
detailed_placement
set repaired [changed_nets $before]
puts "eco: repair on the routed wires changed [llength $repaired] nets"
destroy_wires $repaired
global_route -end_incremental
lock_start_cells 0
hold_start_cells 0
check_placement -verbose -report_file_name [file join $layout_dir eco_fix.placement.rpt]

# Fill and route again
filler_placement $fill_cells
global_connect
set violations [file join $layout_dir route.drc.rpt]
detailed_route -output_drc $violations -top_routing_layer Metal5 -verbose 1
check_antennas -report_file [file join $layout_dir route.antenna.rpt]
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [file join $layout_dir route.$net.rpt]
}

# Write the routed design
# The DEF is written before any extraction, because extraction drops the router's patches.
save_stage final.odb
write_def [file join $layout_dir final.def]
write_verilog -remove_cells $fill_cells [file join $layout_dir final.v]

# Time the extracted wires
set spef [file join $layout_dir final.spef]
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
read_spef $spef
report_corners eco_final
