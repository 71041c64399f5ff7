# Layout report

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] netlist_trace.tcl]
set database placed.odb
if {[info exists ::env(LAYOUT_REPORT_DB)]} {
    set database $::env(LAYOUT_REPORT_DB)
}
open_stage $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write JSON values
proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box {rect} {
    return "\[[um [$rect xMin]], [um [$rect yMin]], [um [$rect xMax]], [um [$rect yMax]]\]"
}

proc quote {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc object {pairs} {
    set items {}
    foreach {key value} $pairs {
        lappend items "[quote $key]: $value"
    }
    return "{[join $items {, }]}"
}

proc array_of {items {indent ""}} {
    if {[llength $items] == 0} {
        return {[]}
    }
    return "\[\n$indent  [join $items ",\n$indent  "]\n$indent\]"
}

# Measure the areas
set cell_area 0
set macro_area 0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# List the SRAMs
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros [object [list \
        name [quote [$inst getName]] master [quote [[$inst getMaster] getName]] \
        orient [quote [$inst getOrient]] status [quote [$inst getPlacementStatus]] \
        box [box [$inst getBBox]]]]
}

# List the placement blockages
set blockages {}
foreach blockage [$block getBlockages] {
    set owner [$blockage getInstance]
    set owner_name [expr {$owner eq "NULL" ? "" : [$owner getName]}]
    lappend blockages [object [list \
        box [box [$blockage getBBox]] max_density [format %.1f [$blockage getMaxDensity]] \
        soft [expr {[$blockage isSoft] ? "true" : "false"}] instance [quote $owner_name]]]
}

# List the pins
set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            lappend pins [object [list \
                name [quote [$bterm getName]] net [quote [[$bterm getNet] getName]] \
                signal [quote [$bterm getSigType]] layer [quote [[$shape getTechLayer] getName]] \
                box [box $shape]]]
        }
    }
}

# Collect the layers that hold shapes
set layers [dict create]
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia]} {
                continue
            }
            dict set layers [[$shape getTechLayer] getName] supply 1
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict set layers routed signal 1
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            dict set layers [[$shape getTechLayer] getName] pin 1
        }
    }
}
set layer_items {}
dict for {layer uses} $layers {
    lappend layer_items [object [list name [quote $layer] uses "\[[join [lmap use [dict keys $uses] {quote $use}] {, }]\]"]]
}

# Tell a gate whose other inputs all come from scan_mode
proc is_scan_gate {inst through} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $through && [port_behind [$iterm getNet]] ne "scan_mode"} {
            return 0
        }
    }
    return 1
}

# Follow a chain net through repair buffers to the next SCD pin or an output port
proc chain_step {net} {
    set next NULL
    set port ""
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach out [$net getBTerms] {
            if {[$out getIoType] eq "OUTPUT"} {
                set port [$out getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_scan_flop $inst]} {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    set next $inst
                }
            } elseif {[single_input $inst] ne "NULL" || [is_scan_gate $inst $iterm]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [list $next $port]
}

# Find a flop whose clock pin a tie cell holds, as a spare flop's is
proc tied_flop {inst} {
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

# Trace the scan chains from their ports
# Tied spare flops stay off the chains by design and are counted apart.
set flops [dict create]
set plain_flops 0
set tied_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [tied_flop $inst]} {
        incr tied_flops
    } elseif {[is_scan_flop $inst]} {
        dict set flops [$inst getName] 0
    } elseif {[is_flop $inst]} {
        incr plain_flops
    }
}
set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set clocks [dict create]
    set length 0
    set last ""
    set end ""
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        lassign [chain_step $net] next port
        if {$port ne ""} {
            set end $port
        }
        if {$next eq "NULL" || [dict get $flops [$next getName]] > 0} {
            break
        }
        dict incr flops [$next getName]
        dict set clocks [clock_root [$next findITerm CLK]] 1
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    set last_first_stage false
    if {$last ne "" && [is_first_stage $last [lindex [dict keys $clocks] 0]]} {
        set last_first_stage true
    }
    lappend chains [object [list \
        index $index scan_out [quote $end] length $length \
        clocks "\[[join [lmap clock [dict keys $clocks] {quote $clock}] {, }]\]" \
        last [quote [expr {$last eq "" ? "" : [$last getName]}]] \
        ends_on_first_stage $last_first_stage]]
}
set on_chains 0
dict for {name count} $flops {
    if {$count > 0} {
        incr on_chains
    }
}

# Copy the flow settings that the checks need
set bands {}
foreach {bank column row orient} $macro_rows {
    lappend bands [object [list bank [quote $bank] column [quote $column] row [quote $row] orient [quote $orient]]]
}
set settings [object [list \
    target_utilization $target_utilization expected_cell_area $expected_cell_area \
    core_width $core_width core_height $core_height die_width $die_width die_height $die_height \
    band_b_height $band_b_height macro_halo $macro_halo channel_density $channel_density \
    signal_layers [quote $signal_layers] clock_layers [quote $clock_layers] \
    strap_layer [quote $strap_layer] pin_layers "\[[join [lmap layer $pin_layers {quote $layer}] {, }]\]" \
    scan_chains_clk $scan_chains_clk scan_chains_pclk $scan_chains_pclk macro_rows [array_of $bands "  "]]]

# Write the report
set tech [[ord::get_db] getTech]
set routing {}
foreach {key level} [list min [$block getMinRoutingLayer] max [$block getMaxRoutingLayer]] {
    set layer [$tech findRoutingLayer $level]
    lappend routing $key [quote [expr {$layer eq "NULL" ? "" : [$layer getName]}]]
}
set report [file join $layout_dir layout_report.json]
set channel [open $report w]
puts $channel "{"
puts $channel "  \"generator\": \"flow/layout_report.tcl\","
puts $channel "  \"database\": [quote $database],"
puts $channel "  \"die\": [box [$block getDieArea]],"
puts $channel "  \"core\": [box $core],"
puts $channel "  \"core_area\": [format %.1f $core_area],"
puts $channel "  \"cell_area\": [format %.1f $cell_area],"
puts $channel "  \"cell_count\": $cell_count,"
puts $channel "  \"macro_area\": [format %.1f $macro_area],"
puts $channel "  \"routing_layers\": [object $routing],"
puts $channel "  \"layers\": [array_of $layer_items "  "],"
puts $channel "  \"macros\": [array_of $macros "  "],"
puts $channel "  \"blockages\": [array_of $blockages "  "],"
puts $channel "  \"scan_flops\": [dict size $flops],"
puts $channel "  \"scan_flops_on_chains\": $on_chains,"
puts $channel "  \"plain_flops\": $plain_flops,"
puts $channel "  \"tied_spare_flops\": $tied_flops,"
puts $channel "  \"chains\": [array_of $chains "  "],"
puts $channel "  \"pins\": [array_of $pins "  "],"
puts $channel "  \"settings\": $settings"
puts $channel "}"
close $channel
puts "layout_report: $report from $database"
