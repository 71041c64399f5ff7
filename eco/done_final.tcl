# Metal-only change of release 1.10, checks and outputs

source [file join [file dirname [info script]] .. flow stage.tcl]
source [file join [file dirname [info script]] .. tools pnr_hooks.tcl]
set_thread_count $route_threads
set ::clock_tree_built 1
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef [file join $kit_dir lef $master.lef]
}
read_def [file join $layout_dir done_routed.def]
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $wire_rc_file

# Check the spliced layout
check_placement -verbose -report_file_name [file join $layout_dir done_final.placement.rpt]
detailed_route -check_only -output_drc [file join $layout_dir route.drc.rpt] -top_routing_layer Metal5
check_antennas -report_file [file join $layout_dir route.antenna.rpt]
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [file join $layout_dir route.$net.rpt]
}

# Write the layout
# The spliced DEF is the layout itself. The database is written before extraction, which drops the router's patches.
file copy -force [file join $layout_dir done_routed.def] [file join $layout_dir final.def]
write_db [file join $layout_dir final.odb]
write_verilog -remove_cells $fill_cells [file join $layout_dir final.v]

# Time the extracted wires
set spef [file join $layout_dir final.spef]
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
read_spef $spef
report_corners done_final
