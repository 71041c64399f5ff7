# ECO netlist patch and placement

source [file join [file dirname [info script]] .. flow stage.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $route_threads
set ::clock_tree_built 1
open_corners start.odb
set block [ord::get_db_block]
set db [ord::get_db]
set patch_file $::env(ECO_PATCH)
set tap_buffer sg13g2_buf_2
set tap_reach 200

# Record the start layout's cells
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
set report [open [file join $layout_dir eco_start_cells.txt] w]
dict for {name status} $start_cells {
    puts $report "$name $status"
}
close $report

# Take out the fill
remove_fillers

# Route on the layers of the flow
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion [file join $layout_dir eco_place.congestion.rpt]
global_route -start_incremental

# Find the net that a patch line names
# A patch names a net of its own, the net on a pin of the start layout, or a port's net.
proc patch_net {kind args} {
    set block [ord::get_db_block]
    switch $kind {
        net {
            set name [lindex $args 0]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        pin {
            lassign $args inst_name pin_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "eco: no cell $inst_name in the start layout"
            }
            set net [[$inst findITerm $pin_name] getNet]
            if {$net eq "NULL"} {
                error "eco: pin $inst_name/$pin_name has no net"
            }
            return $net
        }
        port {
            set term [$block findBTerm [lindex $args 0]]
            if {$term eq "NULL"} {
                error "eco: no port [lindex $args 0]"
            }
            return [$term getNet]
        }
    }
    error "eco: unknown net reference $kind $args"
}

# Apply the patch
set touched [dict create]
set new_loads [dict create]
set added {}
set rewired 0
set handle [open $patch_file]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    set words [split $line " "]
    switch [lindex $words 0] {
        cell {
            lassign $words - name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco: no cell $master_name in the libraries"
            }
            lappend added [odb::dbInst_create $block $master $name]
        }
        connect {
            set inst [$block findInst [lindex $words 1]]
            set net [patch_net {*}[lrange $words 3 end]]
            set iterm [$inst findITerm [lindex $words 2]]
            $iterm connect $net
            dict set touched [$net getName] 1
            if {[lindex $words 3] ne "net" && [$iterm isInputSignal]} {
                dict lappend new_loads [$net getName] $iterm
            }
        }
        rewire {
            set inst [$block findInst [lindex $words 1]]
            if {$inst eq "NULL"} {
                error "eco: no cell [lindex $words 1] in the start layout"
            }
            set iterm [$inst findITerm [lindex $words 2]]
            set old_net [$iterm getNet]
            if {$old_net ne "NULL"} {
                dict set touched [$old_net getName] 1
                $iterm disconnect
            }
            set net [patch_net {*}[lrange $words 3 end]]
            $iterm connect $net
            dict set touched [$net getName] 1
            if {[lindex $words 3] ne "net"} {
                dict lappend new_loads [$net getName] $iterm
            }
            incr rewired
        }
        default {
            error "eco: unknown patch line: $line"
        }
    }
}
close $handle
puts "eco: [llength $added] cells added, $rewired pins rewired"


# Find the cells that the sweep keeps
# Registers, latches, clock gates, macros and the tree's cells stay, whatever they drive.
proc is_kept {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 1
    }
    if {[$inst isDoNotTouch]} {
        return 1
    }
    set name [$master getName]
    if {[regexp {^sg13g2_(s?df|dl[hl]|s?lgcp|antennanp|tie)} $name]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Count the loads of a net that read it
proc live_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne "NULL"
            && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr count
        }
    }
    return $count
}

# Sweep what the patch left without loads
set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
        if {[is_kept $inst]} {
            continue
        }
        set outputs 0
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                incr outputs
                set net [$iterm getNet]
                if {$net ne "NULL"} {
                    incr loads [live_loads $net]
                }
            }
        }
        if {$outputs == 0 || $loads > 0} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set touched [$net getName] 1
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        set sweeping 1
    }
}

# Take off the antenna cells and nets that the sweep left without a driver
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driven 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driven 1
        }
    }
    if {$driven} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$net getITerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $removed] cells removed"
set report [open [file join $layout_dir eco_removed.txt] w]
puts $report [join [lsort $removed] "\n"]
close $report

# Place each new cell at the centre of the cells it connects
# New cells that connect only to new cells take the centre of those in a second round.
foreach round {1 2 3} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || ([dict exists $start_cells [$other_inst getName]] == 0 && $round == 1)} {
                    continue
                }
                if {[$other_inst getPlacementStatus] eq "NONE"} {
                    continue
                }
                set box [$other_inst getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs] > 0} {
            $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "eco: [$inst getName] connects to no placed cell"
    }
}

# Give the far new loads of a start cell's net a buffer beside that cell
# The start cell keeps its size, so it cannot drive a long new wire, and repair leaves its net alone. The buffer
# takes the new loads and can be sized and buffered further. Loads within reach of the start cell stay on its net.
set taps {}
dict for {name iterms} $new_loads {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![dict exists $start_cells [$driver getName]]} {
        continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set reach 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {$reach <= $tap_reach * [$block getDbUnitsPerMicron]} {
        continue
    }
    set tap_name "eco_tap_[llength $taps]"
    set tap [odb::dbInst_create $block [$db findMaster $tap_buffer] $tap_name]
    set tap_net [odb::dbNet_create $block ${tap_name}_X]
    [$tap findITerm A] connect $net
    [$tap findITerm X] connect $tap_net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $tap_net
    }
    $tap setLocation {*}[$driver getLocation]
    $tap setPlacementStatus PLACED
    lappend taps $tap
    dict set touched ${tap_name}_X 1
}
puts "eco: [llength $taps] buffers beside start cells take their new loads"

# Legalize the new cells with every start cell locked
# The lock stays on through the repairs, which would otherwise move start cells to make room.
global_connect
lock_start_cells 1
detailed_placement

# Reroute the nets whose pins changed
foreach inst [concat $added $taps] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
destroy_wires [dict keys $touched]
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
report_corners eco_patch

# Record the nets and their pins before repair
set before [net_pins]

# Repair the new logic
# Start cells are held, so only the patch's own nets get buffers and sizes.
hold_start_cells 1
set sram_clocks [get_pins -of_objects [get_cells -hier -filter "ref_name == $sram_master"] -filter "name == A_CLK"]
set_clock_uncertainty -hold [expr {$sram_hold_margin + 0.05}] $sram_clocks
global_route -start_incremental
repair_design -cap_margin 10 -slew_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
set_dont_use $hold_unused_cells
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
unset_dont_use $hold_unused_cells
detailed_placement
set repaired [changed_nets $before]
puts "eco: repair changed [llength $repaired] nets"
destroy_wires $repaired
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
report_corners eco_repair

# Repair antennas on the new routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
lock_start_cells 0
hold_start_cells 0
check_placement -verbose -report_file_name [file join $layout_dir eco_place.placement.rpt]
global_connect

save_stage eco_placed.odb
