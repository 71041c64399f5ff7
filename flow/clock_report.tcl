# Clock tree report

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] netlist_trace.tcl]

# Pick the latest database, from the tree on
set database ""
if {[info exists ::env(CLOCK_REPORT_DB)]} {
    set database $::env(CLOCK_REPORT_DB)
} else {
    set stages [lsort -integer -decreasing -index 0 [lmap name \
        [glob -nocomplain -directory $layout_dir -tails {[0-9]*_*.odb}] {list [lindex [split $name _] 0] $name}]]
    set candidates [list final.odb]
    set tree_stage [lsearch -inline -glob -index 1 $stages *_cts.odb]
    if {$tree_stage ne ""} {
        foreach stage $stages {
            if {[lindex $stage 0] >= [lindex $tree_stage 0]} {
                lappend candidates [lindex $stage 1]
            }
        }
    }
    lappend candidates cts.odb placed.odb
    foreach candidate $candidates {
        if {[file exists [file join $layout_dir $candidate]]} {
            set database $candidate
            break
        }
    }
}
if {$database eq "" || ![file exists [file join $layout_dir $database]]} {
    error "clock_report: no database with or before a clock tree in $layout_dir"
}
puts "clock_report: reading $database"
open_stage $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file [file join $layout_dir clock_report.rpt]
if {[info exists ::env(CLOCK_REPORT_FILE)]} {
    set report_file $::env(CLOCK_REPORT_FILE)
}

# SRAM early clock plan
# Each SRAM clock pin is held to the planned lead of the settings, within their tolerance, ahead of the mean arrival at
# the registers on clk.
set sram_early_ns $sram_clock_lead
set sram_early_tolerance_ns $sram_clock_lead_tolerance

# Find a clock pin held by a tie cell, as on a spare flop
proc tied_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Sort the clock sinks by clock
set registers [dict create]
set srams [dict create]
set tied_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pin [$inst findITerm A_CLK]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            dict lappend srams [clock_root $pin] $inst
        }
    } elseif {[is_flop $inst] || [is_scan_flop $inst]} {
        if {[tied_clock $inst]} {
            lappend tied_flops [$inst getName]
        } else {
            dict lappend registers [clock_root [$inst findITerm CLK]] $inst
        }
    }
}

# Count the buffers between each clock port and its sinks
proc tree_cells {port} {
    set count 0
    set widest 0
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                incr loads
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [is_flop $inst] || [is_scan_flop $inst]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
                if {[$master findMTerm GCLK] eq "NULL"} {
                    incr count
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        set nets $next
    }
    return [list $count $widest]
}

# Measure the rise arrival of each sink, without the sign-off derates
proc arrivals {insts pin_name} {
    set values {}
    foreach inst $insts {
        set pin [get_pins "[$inst getName]/$pin_name"]
        lappend values [list [$inst getName] [get_property $pin arrival_max_rise]]
    }
    return $values
}

proc spread {values} {
    set numbers [lmap item $values {lindex $item 1}]
    set total 0.0
    foreach number $numbers {
        set total [expr {$total + $number}]
    }
    return [list [tcl::mathfunc::min {*}$numbers] [expr {$total / [llength $numbers]}] \
        [tcl::mathfunc::max {*}$numbers]]
}

# Measure utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Find which clocks have a tree
set lines [list "# Clock tree report of $database, written by flow/clock_report.tcl" ""]
lappend lines [format "Utilization: %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area $core_area] ""
set trees 1
foreach clock [lsort [dict keys $registers]] {
    lassign [tree_cells $clock] buffers widest
    set register_count [llength [dict get $registers $clock]]
    set sram_count [expr {[dict exists $srams $clock] ? [llength [dict get $srams $clock]] : 0}]
    lappend lines [format "Clock %s: %d registers, %d SRAM clock pins, %d tree buffers, largest fanout %d" \
        $clock $register_count $sram_count $buffers $widest]
    if {$buffers == 0} {
        set trees 0
    }
}
if {[llength $tied_flops] > 0} {
    lappend lines "Flops with the clock pin tied, on no tree and not counted: [llength $tied_flops]"
}
lappend lines ""

# Report insertion delay and skew where the tree exists
set failures {}
if {!$trees} {
    lappend lines "No clock tree in $database, so insertion delay and skew are not measured."
    lappend failures "no clock tree in $database"
} else {
    unset_timing_derate
    set_propagated_clock [all_clocks]
    set spef [file rootname [file join $layout_dir $database]].spef
    if {[file exists $spef]} {
        read_spef $spef
        set wires "extracted wires from [file tail $spef]"
    } else {
        estimate_parasitics -placement
        set wires "wires estimated from placement"
    }
    lappend lines "Rise arrivals at the slow corner, $wires, without derates." ""
    lappend lines [format "%-6s %-5s %6s %10s %10s %10s %10s" Clock Sinks Count "Min (ns)" "Mean (ns)" \
        "Max (ns)" "Skew (ns)"]
    set register_mean [dict create]
    foreach clock [lsort [dict keys $registers]] {
        set values [arrivals [dict get $registers $clock] CLK]
        lassign [spread $values] low mean high
        dict set register_mean $clock $mean
        lappend lines [format "%-6s %-5s %6d %10.3f %10.3f %10.3f %10.3f" $clock flops [llength $values] \
            $low $mean $high [expr {$high - $low}]]
        if {[dict exists $srams $clock]} {
            set values [arrivals [dict get $srams $clock] A_CLK]
            lassign [spread $values] low mean high
            lappend lines [format "%-6s %-5s %6d %10.3f %10.3f %10.3f %10.3f" $clock SRAMs [llength $values] \
                $low $mean $high [expr {$high - $low}]]
        }
    }
    lappend lines "" "Skew at port registers is judged by sign-off's clocks rule and only reported here." ""

    # Hold the SRAMs to the early clock plan
    lappend lines [format "SRAM clock pins against the mean of the clk registers, plan %.2f ns early, %.2f ns tolerance:" \
        $sram_early_ns $sram_early_tolerance_ns]
    if {![dict exists $srams clk] || ![dict exists $register_mean clk]} {
        lappend failures "no SRAM clock pins or registers on clk"
    } else {
        foreach item [arrivals [dict get $srams clk] A_CLK] {
            lassign $item name arrival
            set early [expr {[dict get $register_mean clk] - $arrival}]
            set verdict pass
            if {abs($early - $sram_early_ns) > $sram_early_tolerance_ns} {
                set verdict FAIL
                lappend failures [format "%s is %.3f ns early" $name $early]
            }
            lappend lines [format "  %-36s arrival %.3f ns, %.3f ns early, %s" $name $arrival $early $verdict]
        }
    }
}

# Write the report and give the verdict
lappend lines ""
if {[llength $failures] > 0} {
    lappend lines "Result: FAIL, [join $failures {; }]"
} else {
    lappend lines "Result: pass"
}
set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
puts "clock_report: written to $report_file"
if {[llength $failures] > 0} {
    error "clock_report: FAIL, [llength $failures] problems"
}
