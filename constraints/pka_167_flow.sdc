# Layout constraints of the 6.00 ns speed grade

# Start from the functional mode
source [file join [file dirname [info script]] pka_167_func.sdc]

# Test controls
# Free the scan enable and test mode for layout only. Their paths then get a buffer tree and hold repair, which
# sign-off checks in the shift mode, where case analysis would hide them from the layout tools.
unset_case_analysis [get_ports {scan_en scan_mode}]

# Scan ports
# These ports change only while the chains shift, so they get one shift period (40 ns) in place of an engine period.
# The bound counts from the port budget, as the shift mode does. Hold stays on the clock edge.
set_max_delay 40.0 -from [get_ports {scan_en scan_mode scan_in*}]
set_max_delay 40.0 -to [get_ports scan_out*]

# Data slew
# The layout tools hold data slew to 0.45 ns, because sign-off's extraction at the slow corner gives about 10% more
# than theirs against the 0.5 ns limit.
set_max_transition -data_path 0.45 [all_clocks]

# Planned SRAM clock lead before the tree
# Until the tree is built the clocks are ideal, so the lead stands as a latency on the SRAM clock pins, as in
# synthesis, and placement and its repair see the read paths as the tree will leave them. The tree step sets the
# same latency again, builds it into the tree and then drops it.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency -0.75 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"] -filter "name == A_CLK"]
}
