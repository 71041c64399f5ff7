# Spare cell layout picture

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the spared design
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def [file join $layout_dir final.def]

# Show the SRAM outlines and the cells alone, so that the spares stand out
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Shape Types/Routing/Vias" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Names" visible true

# Highlight the spares and their ties
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "spare_*" [$inst getName]]} {
        gui::highlight_inst [$inst getName] 0
        incr spares
    }
}
puts "picture: $spares spares and ties highlighted"

# Draw the whole die
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
set picture [file normalize $::env(LAYOUT_PICTURE)]
set drawn [file rootname $picture]_full.png
save_image -width 840 -area $area $drawn

# Reduce the colours
exec magick $drawn -colors 32 PNG8:$picture
file delete $drawn
puts "picture: $picture, [file size $picture] bytes"
exit
