# View checks

source [file join [file dirname [info script]] views_settings.tcl]
set lef [file join $views_dir pka.lef]
if {[info exists ::env(VIEWS_LEF)]} {
    set lef [file normalize $::env(VIEWS_LEF)]
}
set model_sdc [file join $views_dir pka_func_model.sdc]
set libs [dict create slow [file join $views_dir pka_slow.lib] fast [file join $views_dir pka_fast.lib]]
foreach corner {slow fast} {
    set name VIEWS_[string toupper $corner]_LIB
    if {[info exists ::env($name)]} {
        dict set libs $corner [file normalize $::env($name)]
    }
}
set expected_signal_pins 132
set failures 0

proc fail {message} {
    puts "views: FAIL $message"
    incr ::failures
}

# Read the abstract beside the kit's LEFs
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_lef $lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    error "views: $lef holds no macro $top"
}
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts "views: $lef read with the kit's LEFs"

# Compare the outline
set width [expr {double([$master getWidth]) / $micron}]
set height [expr {double([$master getHeight]) / $micron}]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    fail "abstract is $width x $height um, the die $die_width x $die_height um"
}

# Sort the pins and check where they lie
set lef_signals {}
set lef_supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    if {$supply} {
        lappend lef_supplies $name
    } else {
        lappend lef_signals $name
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            set layer [[$box getTechLayer] getName]
            if {$supply && $layer ne $strap_layer} {
                fail "supply pin $name has a shape on $layer"
            }
            if {!$supply && ($layer ni $pin_layers || [$box yMin] != 0)} {
                fail "signal pin $name has a shape on $layer at y [expr {double([$box yMin]) / $micron}] um"
            }
        }
    }
    if {$shapes == 0} {
        fail "pin $name has no shape"
    }
}
set lef_signals [lsort $lef_signals]
if {[llength $lef_signals] != $expected_signal_pins} {
    fail "abstract has [llength $lef_signals] signal pins, not $expected_signal_pins"
}
if {[lsort $lef_supplies] ne {VDD VSS}} {
    fail "abstract has the supply pins {$lef_supplies}, not VDD and VSS"
}
puts [format "views: abstract %.2f x %.2f um, %d signal pins on the south edge (%s), supply pins %s on %s" \
    $width $height [llength $lef_signals] [join $pin_layers ", "] [join [lsort $lef_supplies] " and "] $strap_layer]

# Read both models
define_corners slow fast
dict for {corner lib} $libs {
    read_liberty -corner $corner $lib
}

# Check the pins and arcs of each model
dict for {corner lib} $libs {
    set cell [get_lib_cells pka_$corner/$top]
    set lib_pins [lsort [lmap pin [get_lib_pins pka_$corner/$top/*] { get_name $pin }]]
    if {$lib_pins ne $lef_signals} {
        fail "$lib has [llength $lib_pins] pins, which differ from the abstract's signal pins"
    }
    set arcs {}
    set timed {}
    foreach arc_set [$cell timing_arc_sets] {
        dict lappend arcs [[$arc_set from] name] "[[$arc_set to] name] [$arc_set role]"
        dict set timed [[$arc_set from] name] 1
        dict set timed [[$arc_set to] name] 1
    }
    foreach clock {clk pclk} {
        if {![dict exists $arcs $clock]} {
            fail "$lib has no arc on $clock"
            continue
        }
        puts "views: $corner model, [llength [dict get $arcs $clock]] arcs on $clock"
    }
    foreach {clock port} {pclk reg_ack clk rng_ready} {
        if {![dict exists $arcs $clock] || "$port Reg Clk to Q" ni [dict get $arcs $clock]} {
            fail "$lib has no clock-to-output arc from $clock to $port"
        }
    }
    set untimed [lmap pin $lib_pins { expr {[dict exists $timed $pin] ? [continue] : $pin} }]
    set unexpected [lsearch -all -inline -not -glob $untimed scan_*]
    if {[llength $unexpected] > 0} {
        fail "$lib has no arc on $unexpected"
    }
    puts "views: $corner model $lib, [llength $lib_pins] pins, [llength $untimed] scan pins without arcs in the functional mode"
}

# Wrap the block in a top with its ports
set buses {}
set directions {}
foreach pin [get_lib_pins pka_slow/$top/*] {
    set name [get_name $pin]
    set base $name
    set bit -1
    regexp {^(\w+)\[(\d+)\]$} $name -> base bit
    dict set directions $base [get_property $pin direction]
    if {![dict exists $buses $base] || $bit > [dict get $buses $base]} {
        dict set buses $base $bit
    }
}
set wrapper [file join $views_dir check views_top.v]
file mkdir [file dirname $wrapper]
set channel [open $wrapper w]
puts $channel "module views_top ([join [dict keys $buses] {, }]);"
dict for {base high} $buses {
    set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
    puts $channel "  [dict get $directions $base] $range$base;"
}
puts $channel "  $top u_block ([join [lmap base [dict keys $buses] { string cat . $base ( $base ) }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design views_top

# Time the top with the functional constraints
# The clocks are propagated, so each figure is the model's arc from the block's clock pin at the SDC's load.
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Read the layout's clock-to-output of both corners
foreach corner {slow fast} {
    set channel [open [file join $views_dir pka_$corner.outputs] r]
    foreach line [split [string trim [read $channel]] "\n"] {
        lassign $line port side figure
        set layout($corner,$port,$side) $figure
    }
    close $channel
}

# Compare the clock-to-output of the models and the layout
# The models are expected to match the layout within 5 ps.
foreach port {reg_ack rng_ready} {
    foreach side {max min} {
        foreach corner {slow fast} {
            set path [find_timing_paths -to [get_ports $port] -path_delay $side -scenes $corner]
            if {[llength $path] != 1} {
                fail "no $side path to $port at $corner"
                set delay($corner) {}
                continue
            }
            set delay($corner) [get_property $path arrival]
            if {![info exists layout($corner,$port,$side)]} {
                fail "no layout figure for $port $side at $corner"
            } elseif {abs($delay($corner) - $layout($corner,$port,$side)) > 0.005} {
                fail [format "%s %s clock-to-output at %s is %.3f ns in the model and %.3f ns in the layout" \
                    $port $side $corner $delay($corner) $layout($corner,$port,$side)]
            }
        }
        if {$delay(slow) eq {} || $delay(fast) eq {}} {
            continue
        }
        puts [format "views: %s clock-to-output %s slow %.3f ns (layout %.3f), fast %.3f ns (layout %.3f)" $port $side \
            $delay(slow) $layout(slow,$port,$side) $delay(fast) $layout(fast,$port,$side)]
        if {$delay(fast) >= $delay(slow)} {
            fail "$port clock-to-output $side is not smaller at fast than at slow"
        }
    }
}

# Check the parasitics of both corners
dict for {corner scale} $corner_capacitance {
    set spef [file join $views_dir pka_$corner.spef]
    set channel [open $spef r]
    set header [read $channel 2000]
    close $channel
    if {![regexp -line "^\\*DESIGN \"$top\"$" $header] || ![regexp -line "^\\*C_UNIT $scale PF$" $header]} {
        fail "$spef is not the design's SPEF with capacitance times $scale"
    } else {
        puts "views: $spef, capacitance times $scale"
    }
}

# Stop on any failure
if {$failures > 0} {
    error "views: $failures checks failed"
}
puts "views: every check passed"
