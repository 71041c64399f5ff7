# Layout picture

source [file join [file dirname [info script]] settings.tcl]

# Read the placed design
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def [file join $layout_dir placed.def]

# Show the SRAMs, the pins and the cell density
# Cell outlines do not compress, so the cells are drawn as a density map in 40 um bins.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal2" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_heatmap Placement GridX 40
gui::set_heatmap Placement GridY 40
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true

# Draw the whole die
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
set picture [file join $layout_dir layout.png]
save_image -width 720 -area $area $picture
puts "picture: $picture, [file size $picture] bytes"
exit
