# Stage timing

source [file join [file dirname [info script]] stage.tcl]
set stage $::env(LAYOUT_TIMED)
set databases {cts 8_cts.odb global_route 9_global_route.odb route final.odb}
if {![dict exists $databases $stage]} {
    error "timing: no database for stage $stage"
}
set ::clock_tree_built 1
open_corners [dict get $databases $stage] $func_sdc

# Estimate or extract the wires
switch $stage {
    cts {
        estimate_parasitics -placement
    }
    global_route {
        estimate_parasitics -global_routing
    }
    route {
        read_spef [file join $layout_dir final.spef]
    }
}

# Write the paths of each corner
set report [file join $layout_dir ${stage}_timing.rpt]
with_output_to_variable summary [list report_corners $stage]
set channel [open $report w]
puts $channel "$stage timing, functional mode\n"
puts $channel $summary
close $channel
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -sort_by_slack \
        -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 5 -sort_by_slack \
        -fields {slew cap fanout} -digits 3 >> $report
}
report_clock_skew -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report

# Print the summary
puts -nonewline $summary
puts "timing: $report"
