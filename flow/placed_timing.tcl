# Placed timing

source [file join [file dirname [info script]] stage.tcl]
open_stage placed.odb $func_sdc
estimate_parasitics -placement

# Report the slow corner in the functional mode
set report [file join $layout_dir placed_timing.rpt]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "placed_timing: $report"
