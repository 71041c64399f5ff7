# Port figures of a routed DEF in OpenROAD

source [file join [file dirname [info script]] views_settings.tcl]
set_thread_count $threads
foreach name {VIEWS_MODE VIEWS_CORNER FIGURES_DEF FIGURES_SPEF FIGURES_OUT} {
    if {![info exists ::env($name)]} {
        error "figures: $name is not set"
    }
}
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
if {$mode ni $view_modes} {
    error "figures: no mode $mode"
}
if {![dict exists $corner_capacitance $corner]} {
    error "figures: no corner $corner"
}
set def_file [file normalize $::env(FIGURES_DEF)]
set spef [file normalize $::env(FIGURES_SPEF)]
set model_sdc [file join $views_dir pka_${mode}_model.sdc]
foreach input [list $def_file $spef $model_sdc] {
    if {![file exists $input]} {
        error "figures: $input is missing"
    }
}

# Load this corner alone, with the layout from its DEF
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
foreach lef [concat [list $tech_lef $cell_lef] [lmap master $sram_masters {file join $kit_dir lef $master.lef}]] {
    read_lef $lef
}
read_def $def_file
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Read the parasitics with their own divider
# The layout's names hold the slash of the flattened modules, so the timer must split names at | alone while it reads.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {$divider ne "|"} {
    error "figures: $spef gives the divider '$divider', and the layout's names hold slashes"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Measure every port check and clock-to-output as flow/port_figures.tcl does
# OpenROAD's path ends have no arrival property, so an output takes the arrival of its path's last point, which is
# the same time.
proc port_figures {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set figures {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        foreach clock [all_clocks] {
            foreach {side check} {max setup min hold} {
                set path [find_timing_paths -from $port -to $clock -path_delay $side]
                if {[llength $path] == 0} {
                    continue
                }
                set start [get_property [lindex [get_property $path points] 0] arrival]
                set slack [get_property $path slack]
                set figure [expr {$check eq "setup" ? $start + $slack : $start - $slack}]
                lappend figures [list $name [get_name $clock] $check [format %.4f $figure]]
            }
        }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach clock [all_clocks] {
            foreach {side check} {max late min early} {
                set path [find_timing_paths -from $clock -to $port -path_delay $side]
                if {[llength $path] == 0} {
                    continue
                }
                set arrival [get_property [lindex [get_property $path points] end] arrival]
                lappend figures [list $name [get_name $clock] $check [format %.4f $arrival]]
            }
        }
    }
    return $figures
}

# Take the figure at every port
set figures [port_figures]
set channel [open [file normalize $::env(FIGURES_OUT)] w]
foreach figure $figures {
    puts $channel $figure
}
close $channel
puts "figures: $::env(FIGURES_OUT), [llength $figures] port figures of $def_file with $spef"
