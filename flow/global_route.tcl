# Global routing

source [file join [file dirname [info script]] stage.tcl]
set_thread_count $route_threads
set ::clock_tree_built 1
open_corners 8_cts.odb

# Limit the layers
# Nothing routes on the top metals, which carry the supply straps and belong to the chip grid above.
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route on the gcell grid
# Overflow against the derated capacity is accepted, because those edges still have free tracks. The detailed
# router's violation count is the judge.
set congestion [file join $layout_dir global_route.congestion.rpt]
global_route -congestion_report_file $congestion -allow_congestion -verbose
estimate_parasitics -global_routing
report_corners global_route_first

# Repair on the global routes
# The SRAM inputs keep their extra hold margin from the tree stage.
set sram_clocks [get_pins -of_objects [sram_cells] -filter "name == A_CLK"]
set_clock_uncertainty -hold [expr {$sram_hold_margin + 0.05}] $sram_clocks
global_route -start_incremental
# Extraction after routing can give a net more load than the global routes do, so the repair keeps 10% of
# every capacitance and slew limit in hand.
repair_design -cap_margin 10 -slew_margin 10
repair_timing -setup -setup_margin 0
set_dont_use $hold_unused_cells
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $hold_unused_cells
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
report_corners global_route_repair

# Repair antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose -report_file_name [file join $layout_dir global_route.placement.rpt]
global_connect

save_stage 9_global_route.odb
