# Clock trees for the run record

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] netlist_trace.tcl]

# Read the routed layout at one corner
set corner $::env(RECORD_CORNER)
set spef $::env(RECORD_SPEF)
set output $::env(RECORD_OUTPUT)
switch $corner {
    slow {
        set libs $slow_libs
    }
    fast {
        set libs $fast_libs
    }
    default {
        error "record: no corner $corner"
    }
}
foreach path [list [file join $layout_dir final.odb] $spef $func_sdc] {
    if {![file exists $path]} {
        error "record: $path is missing"
    }
}
puts "record: $corner corner from [file join $layout_dir final.odb]"
foreach lib $libs {
    read_liberty $lib
}
read_db [file join $layout_dir final.odb]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Leave out the SDC's derates, as sign-off's mean arrival figures do
unset_timing_derate

# Read the corner's extracted wires
read_spef $spef
puts "record: read $spef"

# Stop on a driver without wires unless its net has no load
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts -nonewline $annotation
set block [ord::get_db_block]
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)/(\S+)$} $line -> inst_name pin_name]} {
        continue
    }
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0} {
        error "record: $inst_name/$pin_name drives $loads loads and has no wires in $spef"
    }
    puts "record: $inst_name/$pin_name drives nothing, so it needs no wires"
}

# Sort the clock sinks by clock
set registers [dict create]
set srams [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pin [$inst findITerm A_CLK]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            dict lappend srams [clock_root $pin] $pin
        }
    } elseif {[is_flop $inst] || [is_scan_flop $inst]} {
        dict lappend registers [clock_root [$inst findITerm CLK]] [$inst findITerm CLK]
    }
}

# Count the cells between a sink and its clock port
proc tree_levels {iterm} {
    set levels 0
    set net [$iterm getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "record: [[$iterm getInst] getName] has an undriven clock net"
        }
        incr levels
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [single_input $inst]
        }
        if {$next eq "NULL"} {
            error "record: the clock of [[$iterm getInst] getName] passes [$inst getName], which has no clock input"
        }
        set net [$next getNet]
    }
    return $levels
}

# Measure the late rise arrival and the depth of each sink
proc measure {pins} {
    set rows {}
    foreach iterm $pins {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "record: no arrival at $name"
        }
        lappend rows [list $name [tree_levels $iterm] $arrival]
    }
    return $rows
}

proc summary {rows} {
    set levels [lmap row $rows {lindex $row 1}]
    set arrivals [lmap row $rows {lindex $row 2}]
    set total 0.0
    foreach arrival $arrivals {
        set total [expr {$total + $arrival}]
    }
    return [list [llength $rows] [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] \
        [tcl::mathfunc::min {*}$arrivals] [expr {$total / [llength $arrivals]}] \
        [tcl::mathfunc::max {*}$arrivals]]
}

# Write one line for each group of sinks and one for each SRAM
set lines [list [join {corner clock sinks count levels_min levels_max arrival_min arrival_mean arrival_max} \t]]
set means [dict create]
foreach clock [lsort [dict keys $registers]] {
    set flops [summary [measure [dict get $registers $clock]]]
    dict set means $clock [lindex $flops 4]
    lappend lines [join [list $corner $clock flops {*}$flops] \t]
    if {[dict exists $srams $clock]} {
        set rows [measure [dict get $srams $clock]]
        lappend lines [join [list $corner $clock srams {*}[summary $rows]] \t]
        foreach row $rows {
            lassign $row name levels arrival
            lappend lines [join [list $corner $clock sram:$name 1 $levels $levels $arrival $arrival $arrival] \t]
        }
    }
    puts [format "record: %s %s, %d registers, mean arrival %.3f ns" $corner $clock [lindex $flops 0] \
        [dict get $means $clock]]
}
if {![dict exists $srams clk]} {
    error "record: no SRAM clock pin on clk"
}

set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts "record: written to $output"
