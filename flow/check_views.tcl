# View checks

source [file join [file dirname [info script]] views_settings.tcl]
set lef [file join $views_dir pka.lef]
if {[info exists ::env(VIEWS_LEF)]} {
    set lef [file normalize $::env(VIEWS_LEF)]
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
foreach master $sram_masters {
    read_lef [file join $kit_dir lef $master.lef]
}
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
set antenna {}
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

    # Check the antenna area of each signal pin
    if {$supply} {
        continue
    }
    set direction [$mterm getIoType]
    if {$direction eq "INPUT"} {
        set areas {}
        if {[$mterm hasDefaultAntennaModel]} {
            set areas [[$mterm getDefaultAntennaModel] getGateArea]
        }
        set keyword ANTENNAGATEAREA
    } elseif {$direction eq "OUTPUT"} {
        set areas [$mterm getDiffArea]
        set keyword ANTENNADIFFAREA
    } else {
        fail "signal pin $name is $direction, neither input nor output"
        continue
    }
    set total 0.0
    foreach pair $areas {
        set total [expr {$total + [lindex $pair 0]}]
    }
    if {$total <= 0.0} {
        fail "[string tolower $direction] pin $name has no $keyword"
    } else {
        dict lappend antenna $keyword $total
    }
}
set lef_signals [lsort $lef_signals]
if {[llength $lef_signals] != $expected_signal_pins} {
    fail "abstract has [llength $lef_signals] signal pins, not $expected_signal_pins"
}
if {[lsort $lef_supplies] ne {VDD VSS}} {
    fail "abstract has the supply pins {$lef_supplies}, not VDD and VSS"
}
dict for {keyword areas} $antenna {
    set areas [lsort -real $areas]
    puts [format "views: %d signal pins with %s, %.4f to %.4f um2" [llength $areas] $keyword [lindex $areas 0] \
        [lindex $areas end]]
}
puts [format "views: abstract %.2f x %.2f um, %d signal pins on the south edge (%s), supply pins %s on %s" \
    $width $height [llength $lef_signals] [join $pin_layers ", "] [join [lsort $lef_supplies] " and "] $strap_layer]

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
puts "views: abstract and parasitics passed every check"
