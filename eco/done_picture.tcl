# Metal-only change picture of release 1.10

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the changed design
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef [file join $kit_dir lef $master.lef]
}
read_def [file join $layout_dir final.def]
set block [ord::get_db_block]

# Show cells and signal wires dimly, so that the change stands out
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# Highlight the used spares and the changed nets
set list [open [file join $layout_dir done_used.txt]]
set used [split [string trim [read $list]] \n]
close $list
set list [open [file join $layout_dir done_nets.txt]]
set nets [split [string trim [read $list]] \n]
close $list
set left 1e12
set bottom 1e12
set right -1e12
set top -1e12
foreach name $used {
    gui::highlight_inst $name 0
}
foreach name $nets {
    gui::highlight_net $name 1
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        set left [expr {min($left, [$box xMin])}]
        set bottom [expr {min($bottom, [$box yMin])}]
        set right [expr {max($right, [$box xMax])}]
        set top [expr {max($top, [$box yMax])}]
    }
}
puts "picture: [llength $used] used spares and [llength $nets] changed nets highlighted"

# Draw the region of the change with a margin, cut to the die
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin [expr {20 * $dbu}]
set area [list [expr {max([$die xMin], $left - $margin) / double($dbu)}] \
    [expr {max([$die yMin], $bottom - $margin) / double($dbu)}] \
    [expr {min([$die xMax], $right + $margin) / double($dbu)}] \
    [expr {min([$die yMax], $top + $margin) / double($dbu)}]]
puts "picture: area [format {%.1f %.1f %.1f %.1f} {*}$area] um"
set picture [file normalize $::env(LAYOUT_PICTURE)]
set drawn [file rootname $picture]_full.png
save_image -width 840 -area $area $drawn

# Reduce the colours
exec magick $drawn -colors 32 PNG8:$picture
file delete $drawn
puts "picture: $picture, [file size $picture] bytes"
exit
