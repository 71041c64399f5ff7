# ECO detailed routing

source [file join [file dirname [info script]] .. flow stage.tcl]
set_thread_count $route_threads
set ::clock_tree_built 1
open_corners eco_placed.odb

# Fill the rows again
filler_placement $fill_cells
global_connect

# Route what the patch left open
# The router keeps the wires of the start layout and routes the nets whose wires the patch took off.
set violations [file join $layout_dir eco_route.drc.rpt]
detailed_route -output_drc $violations -top_routing_layer Metal5 -verbose 1

save_stage eco_routed.odb
