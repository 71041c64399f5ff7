# Timing model of the filled layout

source [file join [file dirname [info script]] views_settings.tcl]
source [file join [file dirname [info script]] port_figures.tcl]
set_thread_count $threads
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
if {$mode ni $view_modes} {
    error "fill model: no mode $mode"
}
if {![dict exists $corner_capacitance $corner]} {
    error "fill model: no corner $corner"
}

# Load this corner alone
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db [file join $views_dir final.odb]
set ::clock_tree_built 1
read_sdc [file join $views_dir pka_${mode}_model.sdc]
set_propagated_clock [all_clocks]
read_spef [file join $views_dir pka_filled_$corner.spef]

# Keep the layout's figure at every port
set figures [port_figures]
set path [file join $views_dir pka_filled_${mode}_$corner.figures]
set channel [open $path w]
foreach figure $figures {
    puts $channel $figure
}
close $channel
puts "fill model: $path, [llength $figures] port figures of the filled layout"

# Write the model
set name pka_filled_${mode}_$corner
set lib [file join $views_dir $name.lib]
write_timing_model -library_name $name $lib
puts "fill model: $lib"
