# Port figures

# Measure every port check and clock-to-output of the design in session
# An input gives the latest arrival that meets setup and the earliest that meets hold, both at the port and in
# the time of the launching clock, so its own input delay drops out. An output gives its arrival, clock port to
# output port. The layout and a model linked in a top are measured alike, so the figures compare one to one.
proc port_figures {args} {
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
                set path [find_timing_paths -from $port -to $clock -path_delay $side {*}$args]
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
                set path [find_timing_paths -from $clock -to $port -path_delay $side {*}$args]
                if {[llength $path] == 0} {
                    continue
                }
                lappend figures [list $name [get_name $clock] $check [format %.4f [get_property $path arrival]]]
            }
        }
    }
    return $figures
}
