# Detailed placement

source [file join [file dirname [info script]] stage.tcl]
open_stage 7_scan_stitch.odb
require_constrained detail_place

# Buffer long and heavy nets
# The scan enable reaches every flop and gets its own tree here.
estimate_parasitics -placement
repair_design

# Legalize
global_connect
detailed_placement
check_placement -verbose -report_file_name [file join $layout_dir detail_place.placement.rpt]
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [file join $layout_dir detail_place.$net.rpt]
}

# Place the spares
if {$spare_cells} {
    source [file join [file dirname [info script]] spares.tcl]
}

# Report timing under the layout constraints
estimate_parasitics -placement
report_wns -digits 3
report_tns -digits 3
report_design_area

# Write the placed design
save_stage placed.odb
write_def [file join $layout_dir placed.def]
write_verilog [file join $layout_dir placed.v]
