# Honeyeater-PKA synthesis

# Take the top, the output folder and the RTL files from the command line
set top [lindex $argv 0]
set out [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir $out
set_thread_count 4

# Read the slow corner, SRAM last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
# A derivative names the other SRAM macros that it instantiates; the released builds take none.
if {[info exists ::env(SYNTH_MACROS)]} {
    foreach macro $::env(SYNTH_MACROS) {
        read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}

# Bar cells that the layout flow inserts itself
# Scan flops, hold delay cells, latches, clock gates and three-state drivers come only from the RTL or later stages.
# The double-strength reset flop is barred as in the kit's own flow settings.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_dfrbp_2}

# Keep every register of the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep each unit for the cell count
set_keep_hierarchy -all -across

# Read the design
read_rtl -top $top {*}$rtl_files
# A speed grade names its own functional constraints and margin; the released builds take the defaults.
set sdc constraints/pka_func.sdc
if {[info exists ::env(SYNTH_SDC)]} {
    set sdc $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc

# Time cells 5% later than sign-off does, to leave room for what placement and the clock tree lose
set late_derate 1.10
if {[info exists ::env(SYNTH_LATE_DERATE)]} {
    set late_derate $::env(SYNTH_LATE_DERATE)
}
set_timing_derate -late -cell_delay $late_derate

# Keep the instantiated clock gates, also those whose enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Build
# A speed grade may map for speed in place of the default area goal.
set goal {}
if {[info exists ::env(SYNTH_GOAL)]} {
    set goal [list -goal $::env(SYNTH_GOAL)]
}
puts "synth: synthesizing $top from [llength $rtl_files] files"
synthesize {*}$goal -stages $out/stages

# Report
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 50 > $out/paths.rpt

# Report the lanes, the quotient loop and the SRAM paths apart
report_checks -to [get_cells g_lane*] -path_count 10 > $out/paths_lanes.rpt
set quotient [get_cells u_quotient/q_digit*]
set macros [get_cells -filter "is_macro == 1" *]
report_checks -to $quotient -path_count 5 > $out/paths_quotient_in.rpt
report_checks -from $quotient -path_count 5 > $out/paths_quotient_out.rpt
report_checks -from $macros -path_count 10 > $out/paths_sram_read.rpt
report_checks -to $macros -path_count 10 > $out/paths_sram_write.rpt
report_check_types > $out/design_rules.rpt
write_register_record $out/registers.tsv
report_self_check > $out/self_check.rpt

# Write the netlist
write_netlist $out/$top.v
puts "synth: wrote $out/$top.v"
