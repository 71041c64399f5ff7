# Timing model checks of one mode

source [file join [file dirname [info script]] views_settings.tcl]
source [file join [file dirname [info script]] port_figures.tcl]
set mode $::env(VIEWS_MODE)
if {$mode ni $view_modes} {
    error "views: no mode $mode"
}
set lef [file join $views_dir pka.lef]
if {[info exists ::env(VIEWS_LEF)]} {
    set lef [file normalize $::env(VIEWS_LEF)]
}
set model_sdc [file join $views_dir pka_${mode}_model.sdc]
set failures 0

proc fail {message} {
    puts "views: FAIL $message"
    incr ::failures
}

# Pick each corner's model and layout figures
set libs {}
set layout_files {}
foreach corner {slow fast} {
    set prefix VIEWS_[string toupper $mode]_[string toupper $corner]
    dict set libs $corner [file join $views_dir pka_${mode}_$corner.lib]
    if {[info exists ::env(${prefix}_LIB)]} {
        dict set libs $corner [file normalize $::env(${prefix}_LIB)]
    }
    dict set layout_files $corner [file join $views_dir pka_${mode}_$corner.figures]
    if {[info exists ::env(${prefix}_FIGURES)]} {
        dict set layout_files $corner [file normalize $::env(${prefix}_FIGURES)]
    }
}

# Allow 5 ps between a model and the layout
# The top reads each arc from the model's tables between two characterized slews, which leaves up to a few ps at
# some ports and under 1 ps at the rest. A model of the other corner is off by far more.
set tolerance 0.005
puts [format "views: %s models must match the layout within %.0f ps at every port check and clock-to-output" \
    $mode [expr {$tolerance * 1000}]]

# Read the layout figures of both corners
set layout_figures {}
dict for {corner path} $layout_files {
    set figures {}
    set channel [open $path r]
    foreach line [split [string trim [read $channel]] "\n"] {
        lassign $line port clock check figure
        dict set figures [list $port $clock $check] $figure
    }
    close $channel
    if {[dict size $figures] == 0} {
        error "views: $path holds no figure"
    }
    dict set layout_figures $corner $figures
}

# Read the abstract's signal pins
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
set lef_signals [lsort [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
}]]

# Read both corners of the mode
define_corners slow fast
dict for {corner lib} $libs {
    read_liberty -corner $corner $lib
}

# Check the pins and clocks of each model
dict for {corner lib} $libs {
    set library pka_${mode}_$corner
    if {[llength [get_lib_cells -quiet $library/$top]] != 1} {
        fail "$lib holds no cell $top in a library $library"
        continue
    }
    set cell [get_lib_cells $library/$top]
    set lib_pins [lsort [lmap pin [get_lib_pins $library/$top/*] { get_name $pin }]]
    if {$lib_pins ne $lef_signals} {
        fail "$lib has [llength $lib_pins] pins, which differ from the abstract's signal pins"
    }
    set timed {}
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [[$arc_set from] name]
        set to [[$arc_set to] name]
        dict set timed $from 1
        dict set timed $to 1
        switch [$arc_set role] {
            setup - hold {
                dict set arcs [list $to $from [$arc_set role]] 1
            }
            "Reg Clk to Q" {
                dict set arcs [list $to $from late] 1
                dict set arcs [list $to $from early] 1
            }
        }
    }

    # Match the model's arcs with the layout's figures
    set layout [dict get $layout_figures $corner]
    dict for {key figure} $layout {
        if {![dict exists $arcs $key]} {
            lassign $key port clock check
            fail "$mode $corner model has no $check arc of $port on $clock, where the layout has a figure"
        }
    }
    dict for {key value} $arcs {
        if {![dict exists $layout $key]} {
            lassign $key port clock check
            fail "$mode $corner model has a $check arc of $port on $clock, where the layout has no figure"
        }
    }
    foreach clock {clk pclk} {
        if {![dict exists $timed $clock]} {
            fail "$lib has no arc on $clock"
        }
    }
    set untimed [lmap pin $lib_pins { expr {[dict exists $timed $pin] ? [continue] : $pin} }]
    puts "views: $mode $corner model $lib, [llength $lib_pins] pins, [llength $untimed] without arcs,\
        [dict size $arcs] port arcs"
}
if {$failures > 0} {
    error "views: $failures checks failed"
}

# Wrap the block in a top with its ports
set buses {}
set directions {}
foreach pin [get_lib_pins pka_${mode}_slow/$top/*] {
    set name [get_name $pin]
    set base $name
    set bit -1
    regexp {^(\w+)\[(\d+)\]$} $name -> base bit
    dict set directions $base [get_property $pin direction]
    if {![dict exists $buses $base] || $bit > [dict get $buses $base]} {
        dict set buses $base $bit
    }
}
set wrapper [file join $views_dir check views_top_$mode.v]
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

# Time the top with the model's constraints
# The clocks are propagated, so each figure is the model's arc from the block's clock pin at the SDC's load.
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Compare the figures of each model with the layout
set model_figures {}
foreach corner {slow fast} {
    set layout [dict get $layout_figures $corner]

    set model {}
    set channel [open [file join $views_dir check pka_${mode}_$corner.figures] w]
    foreach figure [port_figures -scenes $corner] {
        lassign $figure port clock check value
        dict set model [list $port $clock $check] $value
        puts $channel $figure
    }
    close $channel
    dict set model_figures $corner $model

    set worst 0.0
    set worst_key {}
    dict for {key figure} $layout {
        lassign $key port clock check
        if {![dict exists $model $key]} {
            fail "$mode $corner model has no $check figure of $port on $clock, the layout has $figure ns"
            continue
        }
        set difference [expr {abs([dict get $model $key] - $figure)}]
        if {$difference > $worst} {
            set worst $difference
            set worst_key $key
        }
        if {$difference > $tolerance} {
            fail [format "%s %s on %s at %s %s is %.4f ns in the model and %.4f ns in the layout" \
                $port $check $clock $mode $corner [dict get $model $key] $figure]
        }
    }
    dict for {key figure} $model {
        if {![dict exists $layout $key]} {
            lassign $key port clock check
            fail "$mode $corner model has a $check figure of $port on $clock, $figure ns, that the layout lacks"
        }
    }
    lassign $worst_key port clock check
    puts [format "views: %s %s, %d port figures, the largest difference from the layout %.1f ps (%s %s on %s)" \
        $mode $corner [dict size $layout] [expr {$worst * 1000}] $port $check $clock]
}

# Check that every output is faster at the fast corner
if {[dict size $model_figures] == 2} {
    set outputs 0
    dict for {key slow} [dict get $model_figures slow] {
        lassign $key port clock check
        if {$check ni {late early}} {
            continue
        }
        incr outputs
        if {![dict exists $model_figures fast $key]} {
            continue
        }
        set fast [dict get $model_figures fast $key]
        if {$fast >= $slow} {
            fail "$port clock-to-output $check in $mode is not smaller at fast ($fast ns) than at slow ($slow ns)"
        }
    }
    puts "views: $mode, $outputs clock-to-output figures smaller at fast than at slow"
}

# Print the handshake outputs
foreach port {reg_ack rng_ready} {
    dict for {key slow} [dict get $model_figures slow] {
        lassign $key name clock check
        if {$name eq $port && $check in {late early} && [dict exists $model_figures fast $key]} {
            puts [format "views: %s %s clock-to-output %s slow %.3f ns, fast %.3f ns" $mode $port $check $slow \
                [dict get $model_figures fast $key]]
        }
    }
}

# Stop on any failure
if {$failures > 0} {
    error "views: $failures checks failed"
}
puts "views: $mode models passed every check"
