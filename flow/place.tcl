# Global placement

source [file join [file dirname [info script]] stage.tcl]
open_stage 5_pdn.odb
require_constrained place

# Spread the cells
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Report timing before scan stitching
report_wns
report_tns

save_stage 6_place.odb
write_def [file join $layout_dir 6_place.def]
