# Scan stitching

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] netlist_trace.tcl]
open_stage 6_place.odb

set block [ord::get_db_block]

# Sort the flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        dict lappend domains [clock_root [$inst findITerm CLK]] $inst
    }
}
foreach clock [dict keys $domains] {
    puts "scan_stitch: [llength [dict get $domains $clock]] flops on $clock"
}
set chain_plan [list clk $scan_chains_clk pclk $scan_chains_pclk]
foreach clock [dict keys $domains] {
    if {![dict exists $chain_plan $clock]} {
        error "scan_stitch: flops on $clock, which has no chain"
    }
}

# Order a chain up one half of its strip and down the other
proc order_strip {flops} {
    set band [expr {round($::scan_row_band * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[$inst getLocation]}]]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
        set rows [dict create]
        foreach item $part {
            dict lappend rows [expr {[lindex $item 2] / $band}] $item
        }
        set keys [lsort -integer [dict keys $rows]]
        if {$direction < 0} {
            set keys [lreverse $keys]
        }
        set sweep $direction
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $rows $key]]
            if {$sweep < 0} {
                set row [lreverse $row]
            }
            lappend order {*}[lmap item $row {lindex $item 0}]
            set sweep [expr {-$sweep}]
        }
    }
    return $order
}

# Cut each clock's flops into strips of equal count
set chains {}
foreach {clock count} $chain_plan {
    if {![dict exists $domains $clock]} {
        error "scan_stitch: no flops on $clock"
    }
    set flops [lsort -integer -index 1 [lmap inst [dict get $domains $clock] {list $inst {*}[$inst getLocation]}]]
    set total [llength $flops]
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last [expr {($i + 1) * $total / $count - 1}]
        set strip [lmap item [lrange $flops $first $last] {lindex $item 0}]
        lappend chains [list $clock [order_strip $strip]]
    }
}

# Keep synchronizers off the chain ends
# A chain's last Q also drives scan_out, which the crossing check reads as a second load of a
# synchronizer, so the nearest other flop is moved to the end instead.
set ordered {}
foreach chain $chains {
    lassign $chain clock flops
    for {set k [expr {[llength $flops] - 1}]} {$k >= 0} {incr k -1} {
        if {![is_first_stage [lindex $flops $k] $clock]} {
            break
        }
    }
    if {$k < 0} {
        error "scan_stitch: no flop on $clock can end a chain"
    }
    set flops [concat [lreplace $flops $k $k] [list [lindex $flops $k]]]
    lappend ordered [list $clock $flops]
}

# Remove the tie-off logic of an output port
proc prune_net {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
        return
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
        prune_net $input
    }
}

# Gate a scan port with scan_mode
# The scan ports carry an 8 ns budget, more than an engine period, so scan_mode blocks them in
# the functional mode and only the shift mode times them.
set scan_mode [[$block findBTerm scan_mode] getNet]
set gate_master [[ord::get_db] findMaster $scan_gate_cell]
proc scan_gate {name input output beside} {
    set gate [odb::dbInst_create $::block $::gate_master $name]
    [$gate findITerm A] connect $input
    [$gate findITerm B] connect $::scan_mode
    [$gate findITerm X] connect $output
    $gate setLocation {*}[$beside getLocation]
    $gate setPlacementStatus PLACED
}

# Stitch the chains
set index 0
foreach chain $ordered {
    lassign $chain clock flops
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: chain $index has no scan_in or scan_out port"
    }
    set input [$scan_in getNet]
    if {$input eq "NULL"} {
        set input [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $input
    }
    set previous [odb::dbNet_create $block scan_in_gated_$index]
    scan_gate scan_in_gate_$index $input $previous [lindex $flops 0]
    set step 0
    foreach inst $flops {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_$step"]
            $output connect $previous
        }
        incr step
    }
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
        prune_net $old
    }
    set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
    $scan_out connect $port_net
    scan_gate scan_out_gate_$index $previous $port_net [lindex $flops end]
    puts [format "scan_stitch: chain %d on %-4s %4d flops, %s to %s" $index $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr index
}

# Connect the supplies of the new gates
global_connect

save_stage 7_scan_stitch.odb
