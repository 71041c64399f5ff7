# Timing model of one corner

source [file join [file dirname [info script]] views_settings.tcl]
set_thread_count $threads
set corner $::env(VIEWS_CORNER)
if {![dict exists $corner_capacitance $corner]} {
    error "timing model: no corner $corner"
}

# Load this corner alone
# Each corner has a session of its own, so that no delay of the other corner can reach its model.
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db [file join $views_dir final.odb]
set ::clock_tree_built 1
read_sdc [file join $views_dir pka_func_model.sdc]
set_propagated_clock [all_clocks]

# Extract the wires
set raw [file join $views_dir pka_$corner.raw.spef]
extract_parasitics -ext_model_file $extraction_rules
write_spef $raw

# Scale the capacitance to the corner
# Only the unit line carries the factor, as in sign-off's own files, so the values stay as extracted.
set scale [dict get $corner_capacitance $corner]
set spef [file join $views_dir pka_$corner.spef]
set source [open $raw r]
set target [open $spef w]
set scaled 0
while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
        puts $target "*C_UNIT $scale PF"
        set scaled 1
        break
    }
    puts $target $line
}
fcopy $source $target
close $source
close $target
file delete $raw
if {!$scaled} {
    error "timing model: no *C_UNIT 1 PF line in the extracted SPEF"
}
puts "timing model: $spef, capacitance times $scale"
read_spef $spef

# Print the slack of the model's corner
puts [format "timing model: %s setup worst %.3f, hold worst %.3f" $corner [worst_slack -max] [worst_slack -min]]

# Keep the clock-to-output of the handshake ports
set outputs [file join $views_dir pka_$corner.outputs]
set channel [open $outputs w]
foreach port {reg_ack rng_ready} {
    foreach side {max min} {
        set path [find_timing_paths -to [get_ports $port] -path_delay $side]
        set delay [get_property $path arrival]
        puts $channel "$port $side $delay"
        puts [format "timing model: %s %s clock-to-output %s %.3f ns in the layout" $corner $port $side $delay]
    }
}
close $channel

# Write the model
set lib [file join $views_dir pka_$corner.lib]
write_timing_model -library_name pka_$corner $lib
puts "timing model: $lib"
