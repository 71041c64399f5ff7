# Hold and slew repair report

source [file join [file dirname [info script]] stage.tcl]

# Open the stage at both corners
set database final.odb
if {[info exists ::env(REPAIR_REPORT_DB)]} {
    set database $::env(REPAIR_REPORT_DB)
}
if {![file exists [file join $layout_dir $database]]} {
    error "repair_report: no $database in $layout_dir"
}
set ::clock_tree_built 1
open_corners $database $func_sdc
puts "repair_report: reading $database"

# Take the extracted wires of the routed layout, else the global routes
set spef [file join $layout_dir final.spef]
if {$database eq "final.odb"} {
    if {![file exists $spef]} {
        error "repair_report: final.odb without $spef"
    }
    read_spef $spef
    set wires extracted
} else {
    estimate_parasitics -global_routing
    set wires "global routes"
}

set block [ord::get_db_block]
set report_file [file join $layout_dir repair_report.txt]
if {[info exists ::env(REPAIR_REPORT_FILE)]} {
    set report_file $::env(REPAIR_REPORT_FILE)
}
set report [open $report_file w]
proc say {line} {
    puts $::report $line
    puts "repair_report: $line"
}
say "database $database, $wires, functional constraints"

# Count cells and utilization
set fill_count 0
set cell_count 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] in $sram_masters} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_fill* [$master getName]]} {
        incr fill_count
    } else {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
say [format "cells %d (fill cells left out: %d), cell area %.0f um2, utilization %.1f%%" \
    $cell_count $fill_count $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Sort endpoint pins into classes
proc endpoint_class {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master in $::sram_masters} {
        switch -glob $pin {
            A_DIN* {return "SRAM data in"}
            A_BM* {return "SRAM bit mask"}
            A_ADDR* {return "SRAM address"}
            A_WEN - A_REN - A_MEN {return "SRAM enables"}
            default {return "SRAM $pin"}
        }
    }
    if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
        switch $pin {
            D {return "register data"}
            SCD {return "scan data"}
            SCE {return "scan enable"}
            default {return "register $pin"}
        }
    }
    return ""
}

# Find the nearest endpoint class behind a cell
proc class_behind {inst} {
    set queue [list $inst]
    set seen [dict create [$inst getName] 1]
    while {[llength $queue] > 0} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]] > 0} {
                return "output port"
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set class [endpoint_class $load]
                if {$class ne ""} {
                    return $class
                }
                set next [$load getInst]
                if {![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend queue $next
                }
            }
        }
    }
    return "no endpoint"
}

# Count hold cells by class and cell
# Hold repair names its cells holdN, so the name tells them from other buffers.
set hold_classes [dict create]
set hold_masters [dict create]
set hold_count 0
foreach inst [$block getInsts] {
    if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        continue
    }
    incr hold_count
    dict incr hold_classes [class_behind $inst]
    dict incr hold_masters [[$inst getMaster] getName]
}
say "hold cells $hold_count"
foreach class [lsort [dict keys $hold_classes]] {
    say [format "  hold cells, %-14s %5d" $class [dict get $hold_classes $class]]
}
foreach master [lsort [dict keys $hold_masters]] {
    say [format "  hold cells, %-22s %5d" $master [dict get $hold_masters $master]]
}

# Read one hold path into launch and capture clock, library hold time and slack
proc hold_path {pins corner} {
    with_output_to_variable text [list report_checks -path_delay min -to $pins -scenes $corner \
        -group_path_count 1 -digits 3]
    set clocks [regexp -all -inline {([-0-9.]+) +[-0-9.]+ +clock network delay} $text]
    if {[llength $clocks] != 4
        || ![regexp {([-0-9.]+) +[-0-9.]+ +library hold time} $text -> hold]
        || ![regexp {([-0-9.]+) +slack} $text -> slack]
        || ![regexp {Endpoint: (\S+)} $text -> endpoint]} {
        error "repair_report: unreadable hold path at $corner:\n$text"
    }
    return [list [lindex $clocks 1] [lindex $clocks 3] $hold $slack $endpoint]
}

# Report the worst hold path of each SRAM pin class
set srams [sram_cells]
foreach {class pattern} {"data in" A_DIN* "bit mask" A_BM* address A_ADDR* enables A_?EN} {
    set class_pins [get_pins -of_objects $srams -filter "name =~ $pattern"]
    if {[llength $class_pins] == 0} {
        error "repair_report: no SRAM pin matches $pattern"
    }
    set pins {}
    foreach pin $class_pins {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1 || ![string match sg13g2_tie* [get_property [get_property $driver instance] ref_name]]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0} {
        say "  SRAM $class: every pin tied, no hold check"
        continue
    }
    foreach corner {slow fast} {
        lassign [hold_path $pins $corner] launch capture hold slack endpoint
        say [format "  SRAM %-8s %s: launch clock %.3f, SRAM clock %.3f (%.3f ahead), library hold %.3f, slack %.3f at %s" \
            $class $corner $launch $capture [expr {$launch - $capture}] $hold $slack $endpoint]
    }
}

# Find the worst slew on data nets at each corner
# The slowest pins over both corners are read once for each corner, since the order barely changes between them.
set candidates {}
foreach pin [get_pins -hier *] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > 0.3} {
        lappend candidates [list $slew $pin]
    }
}
set candidates [lrange [lsort -real -decreasing -index 0 $candidates] 0 199]
if {[llength $candidates] == 0} {
    error "repair_report: no data pin slower than 0.3 ns"
}
foreach corner {slow fast} {
    set worst 0.0
    set worst_pin ""
    foreach candidate $candidates {
        set pin [lindex $candidate 1]
        with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
        if {![regexp {\^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)} $text -> - rise - fall]} {
            error "repair_report: unreadable slew at [get_full_name $pin]: $text"
        }
        set slew [expr {max($rise, $fall)}]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin
        }
    }
    set net [get_nets -of_objects $worst_pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set driver_cell [get_property [get_property $driver instance] ref_name]
    say [format "  worst data slew %s: %.3f ns at %s, driven by %s (%s), %.1f fF" $corner $worst \
        [get_full_name $worst_pin] [get_full_name $driver] $driver_cell \
        [expr {1000 * [get_property $net capacitance]}]]
}

# Report the slack at both corners
foreach corner {slow fast} {
    say [format "  slack %s: setup %.3f, hold %.3f" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $report
puts "repair_report: $report_file"
