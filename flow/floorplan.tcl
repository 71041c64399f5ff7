# Floorplan

source [file join [file dirname [info script]] stage.tcl]

# Read the kit and the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef [file join $kit_dir lef $master.lef]
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $top
puts "floorplan: netlist $netlist"

# Read the layout constraints
read_sdc $flow_sdc
require_constrained floorplan

# Make the outline and the rows
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Make the routing tracks
# The kit's cells sit on a 0.48 um by 0.42 um grid on every lower metal, so all five share it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1

# Limit the routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Report the outline
set block [ord::get_db_block]
set row_count [llength [$block getRows]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, %d rows" \
    $die_width $die_height $core_width $core_height $row_count]

save_stage 1_floorplan.odb
