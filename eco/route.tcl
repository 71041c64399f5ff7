# ECO detailed routing

source [file join [file dirname [info script]] .. flow stage.tcl]
set_thread_count $route_threads
set ::clock_tree_built 1
open_corners eco_placed.odb

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name [file join $layout_dir route.placement.rpt]

# Route what the patch left open
# The router keeps the wires of the start layout and routes the nets whose wires the patch took off.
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
report_corners eco_route
