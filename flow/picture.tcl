# Layout picture

source [file join [file dirname [info script]] settings.tcl]

# Read the routed design
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef [file join $kit_dir lef $master.lef]
}
read_def [file join $layout_dir final.def]

# Show the SRAM outlines, the cells, Metal3 and the TopMetal1 straps
# Every signal layer fills the core at this scale, so Metal3 alone stands for the routing, and the cells
# show between its wires. The SRAMs' own shapes and the cells' pins are left out for the same reason.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal3" visible true
gui::set_display_controls "Layers/$strap_layer" visible true
gui::set_display_controls "Shape Types/Routing/Vias" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Names" visible true

# Draw the whole die
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
set picture [file join $layout_dir layout.png]
if {[info exists ::env(LAYOUT_PICTURE)]} {
    set picture [file normalize $::env(LAYOUT_PICTURE)]
}
set drawn [file rootname $picture]_full.png
save_image -width 840 -area $area $drawn

# Reduce the colours
# The drawn image is over 500 kB, and a 32-colour palette keeps every layer's colour.
exec magick $drawn -colors 32 PNG8:$picture
file delete $drawn
puts "picture: $picture, [file size $picture] bytes"
exit
