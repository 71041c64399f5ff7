# SRAM paths of each bank

source [file join [file dirname [info script]] views_settings.tcl]
set corner $::env(SRAM_CORNER)
set libs [dict get [list slow $slow_libs fast $fast_libs] $corner]

# Read the routed layout at one corner
foreach lib $libs {
    read_liberty $lib
}
read_db [file join $layout_dir final.odb]
read_spef [file join $views_dir pka_$corner.spef]
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Find the worst slack of the paths that a filter selects
proc worst {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        error "sram paths: no $delay path for $args"
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Report the read paths, the input holds and the lead of each SRAM
set registers [lsearch -all -inline -not -glob [lmap pin [all_registers -clock clk -clock_pins] {get_full_name $pin}] */A_CLK]
set register_arrivals [lmap pin $registers {get_property [get_pins $pin] arrival_max_rise}]
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
foreach macro [lsort [lmap cell [sram_cells] {get_full_name $cell}]] {
    lassign [worst max -from [get_cells $macro]] read_slack read_end
    lassign [worst min -to [get_pins $macro/*]] hold_slack hold_end
    set clock_arrival [get_property [get_pins $macro/A_CLK] arrival_max_rise]
    puts [format "sram paths: %s %s read setup %+.3f ns (%s), input hold %+.3f ns (%s), lead %.3f ns by late arrivals" \
        $corner [lindex [split $macro /] 0] $read_slack $read_end $hold_slack [lindex [split $hold_end /] end] \
        [expr {$register_mean - $clock_arrival}]]
}
