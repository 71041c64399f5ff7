# Clock trees

source [file join [file dirname [info script]] stage.tcl]
open_corners placed.odb
require_constrained cts

# Buffer the ports
# Each switching port gets a buffer of its own beside the pin, so the block shows one known load and driver.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Buffer the inputs that were left out
# The port buffering leaves out an input that reaches a clock gate's enable (prst_n through the port's read-data
# gate), and placement repair had split that net over two buffers, so the pin showed two loads.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    set name [$term getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$term getIoType] ne "INPUT" || $name in $clock_ports} {
        continue
    }
    set loads [llength [$net getITerms]]
    if {$loads > 1} {
        insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_$name -net_name port_$name
        puts "cts: $name had $loads loads, now one port buffer"
    }
}
detailed_placement

# Keep the port nets through the repairs
# Repair would otherwise move loads of a port buffer back onto the port (seen on prst_n).
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$term getName] ni $clock_ports} {
        $net setDoNotTouch 1
    }
}

# Build the trees with the SRAM clocks ahead
# The SRAMs are clocked this much before the registers, which shortens the read paths and covers the long hold
# times of the SRAM inputs. The runner's hook sets the lead, since tree builders take it in different ways.
set sram_clocks [get_pins -of_objects [sram_cells] -filter "name == A_CLK"]
estimate_parasitics -placement
build_clock_trees [list -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size] \
    $sram_clocks $sram_clock_lead $clock_max_skew

# Time the trees
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the mean arrival of a rising clock at a pin
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Report the SRAM clock arrivals
foreach corner {slow fast} {
    set register_arrival [mean_clock_arrival clk $corner]
    puts [format "cts: registers on clk at %.3f ns (%s)" $register_arrival $corner]
    foreach pin $sram_clocks {
        set arrival [clock_arrival $pin $corner]
        puts [format "cts: %s at %.3f ns, %.3f ns ahead" [get_full_name $pin] $arrival [expr {$register_arrival - $arrival}]]
    }
}
report_corners cts_tree

# Repair slew, load and fanout after the tree
repair_design

# Repair setup at the slow corner
repair_timing -setup -setup_margin $setup_margin
report_corners cts_setup

# Repair hold at both corners
# The SRAM inputs keep a little more than the clock's 0.05 ns hold uncertainty, since their clock arrivals still move
# once the wires are extracted.
set_clock_uncertainty -hold [expr {$sram_hold_margin + 0.05}] $sram_clocks
set_dont_use $hold_unused_cells
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $hold_unused_cells
report_corners cts_hold

# Legalize
detailed_placement
check_placement -verbose -report_file_name [file join $layout_dir cts.placement.rpt]
estimate_parasitics -placement
report_corners cts

save_stage 8_cts.odb
