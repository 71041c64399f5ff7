# Clock slew check

source [file join [file dirname [info script]] views_settings.tcl]
source [file join [file dirname [info script]] netlist_trace.tcl]
set_thread_count $threads

# Slew limit
# The data slew limit of the specification (section Timing) is held at the clock pins too, because the flops' setup
# figures there stay within 2 ps for clock slews up to 0.5 ns.
set clock_slew_limit 0.50

# Take the corner and mode of this session
foreach name {CLOCK_SLEW_CORNER CLOCK_SLEW_MODE} {
    if {![info exists ::env($name)]} {
        error "clock_slew: $name is not set"
    }
}
set corner $::env(CLOCK_SLEW_CORNER)
set mode $::env(CLOCK_SLEW_MODE)
if {![dict exists $corner_capacitance $corner]} {
    error "clock_slew: no corner $corner"
}
set shift_sdc [file join $root constraints pka_shift.sdc]
if {[info exists ::env(CLOCK_SLEW_SHIFT_SDC)]} {
    set shift_sdc [file normalize $::env(CLOCK_SLEW_SHIFT_SDC)]
}
set mode_sdc [dict create func $func_sdc shift $shift_sdc]
if {$mode ni $view_modes || ![dict exists $mode_sdc $mode]} {
    error "clock_slew: no mode $mode"
}

# Find the database and its wires
set database [file join $layout_dir final.odb]
if {[info exists ::env(CLOCK_SLEW_DB)]} {
    set database [file normalize $::env(CLOCK_SLEW_DB)]
}
set spef [file rootname $database].spef
if {[info exists ::env(CLOCK_SLEW_SPEF)]} {
    set spef [file normalize $::env(CLOCK_SLEW_SPEF)]
}
set report_file [file join $layout_dir clock_slew_${corner}_$mode.rpt]
if {[info exists ::env(CLOCK_SLEW_FILE)]} {
    set report_file [file normalize $::env(CLOCK_SLEW_FILE)]
}
foreach input [list $database $spef [dict get $mode_sdc $mode]] {
    if {![file exists $input]} {
        error "clock_slew: $input is missing"
    }
}
file delete $report_file
puts "clock_slew: $corner corner, $mode mode, reading $database"

# Load this corner alone
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $database
read_sdc [dict get $mode_sdc $mode]
set_propagated_clock [all_clocks]

# Scale the extracted capacitance to the corner, as sign-off does
# The factor goes on the unit line of a copy, which is deleted once read.
set scale [dict get $corner_capacitance $corner]
set scaled [file rootname $report_file].spef
set source [open $spef r]
set target [open $scaled w]
set found 0
while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
        puts $target "*C_UNIT $scale PF"
        set found 1
        break
    }
    puts $target $line
}
fcopy $source $target
close $source
close $target
if {!$found} {
    file delete $scaled
    error "clock_slew: no *C_UNIT 1 PF line in $spef"
}
read_spef $scaled
file delete $scaled

set block [ord::get_db_block]

# Tell a clock pin held by a tie cell, as on a spare flop
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Name the role of a pin on a clock network, or other
proc pin_kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return [expr {$name eq "A_CLK" && [$iterm isInputSignal] ? "sram" : "other"}]
    }
    if {[is_flop $inst] || [is_scan_flop $inst]} {
        return [expr {$name eq "CLK" ? "register" : "other"}]
    }
    if {[$master findMTerm GCLK] ne "NULL"} {
        return [expr {$name in {CLK GCLK} ? "gate" : "other"}]
    }
    set outputs 0
    foreach pin [$inst getITerms] {
        incr outputs [$pin isOutputSignal]
    }
    if {$outputs == 1 && ([$iterm isOutputSignal] || [single_input $inst] eq $iterm)} {
        return buffer
    }
    return other
}

# Walk each clock's network from its port, through tree buffers and clock gates
set clocks {}
set kinds [dict create]
set owner [dict create]
set failures {}
set unknown {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set ports [lmap source [get_property $clock sources] {get_full_name $source}]
    set bterm [$block findBTerm [lindex $ports 0]]
    if {[llength $ports] != 1 || $bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend failures "clock $clock_name has no port net in the database"
        continue
    }
    lappend clocks $clock_name
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                set kind [pin_kind $iterm]
                if {$kind eq "other"} {
                    lappend unknown "$name on $clock_name"
                    continue
                }
                if {[dict exists $owner $name] && [dict get $owner $name] ne $clock_name} {
                    lappend failures "$name is on both [dict get $owner $name] and $clock_name"
                }
                dict set owner $name $clock_name
                dict set kinds $name $kind
                if {$kind in {buffer gate} && [$iterm isInputSignal]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    puts "clock_slew: $clock_name has [dict size $seen] nets"
}
if {[llength $unknown] > 0} {
    lappend failures "[llength $unknown] pins on clock networks that are neither tree buffer, clock gate,\
        register nor SRAM clock pins, first [lindex $unknown 0]"
}

# Hold every register and SRAM clock pin to a tree, apart from the tied spares
set tied_flops 0
set stray {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm A_CLK]
    } elseif {[is_flop $inst] || [is_scan_flop $inst]} {
        set iterm [$inst findITerm CLK]
    } else {
        continue
    }
    if {$iterm eq "NULL"} {
        continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $owner $name]} {
        continue
    }
    if {[tied $iterm]} {
        incr tied_flops
    } else {
        lappend stray $name
    }
}
if {[llength $stray] > 0} {
    lappend failures "[llength $stray] register or SRAM clock pins on no clock tree, first [lindex $stray 0]"
}

# Read the late rise and fall slews of a pin that its clock reaches
proc pin_slews {name clock} {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
        error "not found by the timer"
    }
    if {$clock ni [lmap reached [get_property $pin clocks] {get_name $reached}]} {
        error "not reached by $clock"
    }
    set slews {}
    foreach edge {rise fall} {
        set value [get_property $pin slew_max_$edge]
        if {![string is double -strict $value] || $value <= 0.0} {
            error "no $edge slew"
        }
        lappend slews $value
    }
    return $slews
}

# Measure every pin and keep the worst of each clock
set over {}
set unread {}
foreach clock $clocks {
    dict set counts $clock [dict create buffer 0 gate 0 register 0 sram 0]
    dict set worst $clock [list -1.0 "" ""]
    dict set missing $clock 0
}
dict for {name clock} $owner {
    dict update counts $clock count {
        dict incr count [dict get $kinds $name]
    }
    if {[catch {pin_slews $name $clock} slews]} {
        lappend unread "$name ($slews)"
        dict incr missing $clock
        continue
    }
    lassign $slews rise fall
    set edge [expr {$rise >= $fall ? "rise" : "fall"}]
    set slew [expr {max($rise, $fall)}]
    if {$slew > [lindex [dict get $worst $clock] 0]} {
        dict set worst $clock [list $slew $edge $name]
    }
    if {$slew > $clock_slew_limit} {
        lappend over [list $name $clock $rise $fall $slew]
    }
}
puts "clock_slew: [dict size $owner] pins measured"

# Write the tables
set lines [list "# Clock slew report of $database, written by flow/clock_slew.tcl" ""]
lappend lines "Corner $corner: [join [lmap lib [set ${corner}_libs] {file tail $lib}] {, }]"
lappend lines "Mode $mode: [file tail [dict get $mode_sdc $mode]]"
lappend lines "Wires extracted in [file tail $spef], capacitance times $scale"
lappend lines [format "Limit %.2f ns on the larger of the late rise and fall slews" $clock_slew_limit] ""
lappend lines [format "%-6s %-6s %-5s %6s %7s %6s %9s %6s %10s  %-5s %s" Clock Corner Mode Pins Buffer Gate Register \
    SRAM "Worst (ns)" Edge Pin]
set summary {}
foreach clock $clocks {
    set count [dict get $counts $clock]
    set total [tcl::mathop::+ {*}[dict values $count]]
    lassign [dict get $worst $clock] slew edge name
    set verdict pass
    if {$total == 0 || [dict get $missing $clock] > 0 || $slew > $clock_slew_limit} {
        set verdict FAIL
    }
    if {$total == 0} {
        lappend failures "no pins on the clock network of $clock"
    }
    set shown -
    if {$slew >= 0.0} {
        set shown [format %.3f $slew]
    }
    lappend lines [format "%-6s %-6s %-5s %6d %7d %6d %9d %6d %10s  %-5s %s" $clock $corner $mode $total \
        [dict get $count buffer] [dict get $count gate] [dict get $count register] [dict get $count sram] $shown $edge $name]
    lappend summary [format "clock_slew: %s %s %s: %d pins, %d without a slew, worst %s ns (%s) at %s, %s" $clock \
        $corner $mode $total [dict get $missing $clock] $shown $edge $name $verdict]
}
lappend lines "" "Flops with the clock pin tied, on no tree and not counted: $tied_flops" ""

# List the pins over the limit and those without a slew
if {[llength $over] > 0} {
    set over [lsort -real -decreasing -index 4 $over]
    lappend lines "Pins over the limit:"
    foreach item $over {
        lassign $item name clock rise fall
        lappend lines [format "  %-6s %-56s rise %.3f ns, fall %.3f ns" $clock $name $rise $fall]
    }
    lassign [lindex $over 0] name clock rise fall slew
    lappend failures [format "%d clock pins over %.2f ns, worst %s on %s at %.3f ns" [llength $over] \
        $clock_slew_limit $name $clock $slew]
} else {
    lappend lines "Pins over the limit: none"
}
if {[llength $unread] > 0} {
    lappend lines "Pins without a slew:"
    foreach item $unread {
        lappend lines "  $item"
    }
    lappend failures "[llength $unread] clock pins without a slew, first [lindex $unread 0]"
}
foreach item $unknown {
    lappend lines "Unknown pin on a clock network: $item"
}
foreach item $stray {
    lappend lines "Clock pin on no tree: $item"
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
puts [join $summary "\n"]
puts "clock_slew: written to $report_file"
if {[llength $failures] > 0} {
    error "clock_slew: FAIL, [llength $failures] problems"
}
