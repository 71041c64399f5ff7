# ECO layout picture

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the patched design
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def [file join $layout_dir final.def]

# Show the SRAM outlines and the cells alone, so that the added cells stand out
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Shape Types/Routing/Vias" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Names" visible true

# Highlight the cells that the ECO added
set start_cells [dict create]
set report [open [file join $layout_dir eco_start_cells.txt]]
while {[gets $report line] >= 0} {
    dict set start_cells [lindex $line 0] 1
}
close $report
set added 0
# The DEF escapes the brackets of bus names, which the start list does not.
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![dict exists $start_cells $name] && ![string match "sg13g2_fill*" [[$inst getMaster] getName]]} {
        gui::highlight_inst [$inst getName] 0
        incr added
    }
}
puts "picture: $added added cells highlighted"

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
