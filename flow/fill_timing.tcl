# Timing of a routed layout at one corner in one mode, with the parasitics of one extraction
#
# Runs in openroad and reads what sign-off's timing reads: the corner's Liberty alone, the DEF, the SPEF, sign-off's
# SDC procedures (/opt/signoff/sdc.tcl) and the mode's SDC, with clocks propagated. Reads FILL_DEF, FILL_SPEF,
# FILL_CORNER (slow or fast), FILL_MODE (func or shift) and FILL_SDC, and writes FILL_REPORT, a table of tab-separated
# lines:
#   worst      setup|hold  slack  endpoint
#   endpoint   setup|hold  group  endpoint  slack  startpoint
#   clock      name  flops  min  mean  max              (rise arrivals at the flops' clock pins)
#   lead       sram  arrival  lead                      (the mean arrival on clk less the SRAM's)
#   lead_nd    sram  arrival  lead                      (the same without the SDC's derates)
#   limit      max_slew|max_capacitance|max_fanout  pin  limit  value  slack  violators
#   clock_slew worst  pin  slew                         (at the clock pins of the registers and SRAMs)

source [file join [file dirname [info script]] views_settings.tcl]
set_thread_count $threads

foreach name {FILL_DEF FILL_SPEF FILL_CORNER FILL_MODE FILL_SDC FILL_REPORT} {
    if {![info exists ::env($name)]} {
        error "fill timing: $name is not set"
    }
}
set corner $::env(FILL_CORNER)
set mode $::env(FILL_MODE)
if {$corner ni {slow fast}} {
    error "fill timing: no corner $corner"
}
if {$mode ni $view_modes} {
    error "fill timing: no mode $mode"
}
set def_file [file normalize $::env(FILL_DEF)]
set spef [file normalize $::env(FILL_SPEF)]
set sdc [file normalize $::env(FILL_SDC)]
foreach input [list $def_file $spef $sdc] {
    if {![file exists $input]} {
        error "fill timing: $input is missing"
    }
}
puts "fill timing: $corner corner, $mode mode, $spef"

# Load this corner alone
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
foreach lef [concat [list $tech_lef $cell_lef] [lmap master $sram_masters {file join $kit_dir lef $master.lef}]] {
    read_lef $lef
}
read_def $def_file
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {$divider ne "|"} {
    error "fill timing: $spef gives the divider '$divider', and the layout's names hold slashes"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set lines {}
proc line {args} {
    lappend ::lines [join $args "\t"]
}

# Path group of a path end, named as the timer names its default groups
proc path_group {end} {
    if {[$end is_path_delay]} {
        return "path delay"
    }
    if {[$end is_gated_clock]} {
        return "gated clock"
    }
    if {[$end check_role] in {recovery removal}} {
        return asynchronous
    }
    set clock [$end target_clk]
    if {$clock eq "NULL" || $clock eq ""} {
        return unclocked
    }
    return [get_full_name $clock]
}

# Every endpoint's worst path, by path group
foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
    if {[llength $ends] == 0} {
        error "fill timing: no $check path"
    }
    set worst ""
    foreach end $ends {
        set slack [get_property $end slack]
        set endpoint [get_full_name [get_property $end endpoint]]
        set startpoint [get_full_name [get_property $end startpoint]]
        line endpoint $check [path_group $end] $endpoint [format %.4f $slack] $startpoint
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $endpoint]
        }
    }
    line worst $check [format %.4f [lindex $worst 0]] [lindex $worst 1]
    puts [format "fill timing: %s %s worst %s slack %+.4f ns, %d endpoints" $corner $mode $check [lindex $worst 0] \
        [llength $ends]]
}

# Rise arrivals at the clock pins of the registers and the SRAMs
set block [ord::get_db_block]
set arrivals [dict create]
set srams {}
set clk_flop_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[$inst findITerm A_CLK] ne "NULL"} {
            lappend srams [$inst getName]
        }
        continue
    }
    # Flops only: the clock gates have a CLK pin too
    if {![$master isSequential] || [string match *lgcp* [$master getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$clock_pin getNet] getSigType] ne "CLOCK"} {
        continue
    }
    set pin [get_pins "[$inst getName]/CLK"]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        continue
    }
    dict lappend arrivals [get_full_name [lindex $clocks 0]] [get_property $pin arrival_max_rise]
    if {[get_full_name [lindex $clocks 0]] eq "clk"} {
        lappend clk_flop_pins $pin
    }
}
if {[llength $srams] == 0 || ![dict exists $arrivals clk]} {
    error "fill timing: no SRAM or no register on clk"
}
set clk_mean ""
dict for {clock values} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    line clock $clock [llength $values] [format %.4f [tcl::mathfunc::min {*}$values]] [format %.4f $mean] \
        [format %.4f [tcl::mathfunc::max {*}$values]]
    if {$clock eq "clk"} {
        set clk_mean $mean
    }
}
foreach sram [lsort $srams] {
    set arrival [get_property [get_pins $sram/A_CLK] arrival_max_rise]
    line lead $sram [format %.4f $arrival] [format %.4f [expr {$clk_mean - $arrival}]]
}

# Worst slew at the clock pins
set clock_slew {0 ""}
foreach inst [$block getInsts] {
    foreach name {CLK A_CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set pin [get_pins "[$inst getName]/$name"]
        set slew [get_property $pin slew_max]
        if {$slew > [lindex $clock_slew 0]} {
            set clock_slew [list $slew [get_full_name $pin]]
        }
    }
}
line clock_slew worst [lindex $clock_slew 1] [format %.4f [lindex $clock_slew 0]]

# Worst slew, capacitance and fanout against Liberty's and the SDC's limits, and the count over them
foreach check {max_slew max_capacitance max_fanout} {
    with_output_to_variable report [list report_check_types -$check -digits 4]
    set found 0
    foreach text [split $report "\n"] {
        if {[regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\((MET|VIOLATED)\)} $text -> pin limit value slack]} {
            set found 1
            break
        }
    }
    if {!$found} {
        error "fill timing: no $check line in\n$report"
    }
    with_output_to_variable violators [list report_check_types -$check -violators -digits 4]
    set count [llength [regexp -all -inline -line {\(VIOLATED\)$} $violators]]
    line limit $check $pin $limit $value $slack $count
}

# SRAM clock lead at this corner without derates, as the project's clock report measures it at the slow corner
unset_timing_derate
set values [lmap pin $clk_flop_pins {get_property $pin arrival_max_rise}]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
foreach sram [lsort $srams] {
    set arrival [get_property [get_pins $sram/A_CLK] arrival_max_rise]
    line lead_nd $sram [format %.4f $arrival] [format %.4f [expr {$mean - $arrival}]]
}

# Write the table
set channel [open $::env(FILL_REPORT) w]
puts $channel "# Timing of $def_file at the $corner corner in $mode mode, with $spef; written by flow/fill_timing.tcl"
puts $channel [join $lines "\n"]
close $channel
puts "fill timing: $::env(FILL_REPORT)"
