# Metal-only change of release 1.10, connections

source [file join [file dirname [info script]] .. flow settings.tcl]
read_db [file join $layout_dir start.odb]
set block [ord::get_db_block]
set changed {}
set used {}

proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "done: no instance $name"
    }
    return $inst
}

proc pin_net {block name pin} {
    set net [[[find_inst $block $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "done: $name/$pin is on no net"
    }
    return $net
}

# Connect a pin to a net and note both nets
# The flow marks the spares of releases 1.5 and 1.6 don't-touch, so the mark is lifted for the change and put back.
proc join_pin {block name pin net} {
    global changed used
    set inst [find_inst $block $name]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend changed $old
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
    lappend changed $net
    if {[string match spare_* $name]} {
        lappend used $name
    }
    puts "done: $name/$pin from [expr {$old eq "NULL" ? "open" : [$old getName]}] to [$net getName]"
}

# Read the spares chosen for the change
# Each is the free spare of its kind nearest to the cell it serves whose output pin no wire covers, since the router
# finds no access to a pin under another net's Metal2.
set spares [dict create]
set list [open [file join $layout_dir done_spares.txt]]
while {[gets $list line] >= 0} {
    dict set spares [lindex $line 0] [lindex $line 1]
}
close $list

set end_flop {u_sequencer/eng_done$_DFF_PP0_}
set irq_flop {u_regs/regs_irq$_DFF_PP0_}
set end_next [pin_net $block $end_flop D]
set end_late [pin_net $block $end_flop Q]
set irq_next [pin_net $block $irq_flop D]

# Take the end of the run from the D pin of eng_done
# The flop's next value is the scrub's last cycle without an abort, which the mended RTL calls eng_end. A spare
# buffer beside the flop drives it to the register block, and the flop keeps its scan path.
set end_buffer [dict get $spares end_buffer]
set end_net [odb::dbNet_create $block u_sequencer/eng_end]
join_pin $block $end_buffer A $end_next
join_pin $block $end_buffer X $end_net

# Move the register block's loads of eng_done to eng_end
set moved 0
foreach iterm [$end_late getITerms] {
    set name [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] || $pin eq "SCD" || ![string match u_regs/* $name]} {
        continue
    }
    join_pin $block $name $pin $end_net
    incr moved
}
if {$moved == 0} {
    error "done: no load of eng_done in the register block"
}

# Hold regs_irq low in the cycle after the end, as in release 1.4
# The spare mux serves as an AND gate with an inverted select, since its A1 input stays tied low.
set irq_mux [dict get $spares irq_mux]
set tie [pin_net $block $irq_mux A1]
if {![string match spare_*_low_* [$tie getName]]} {
    error "done: $irq_mux/A1 is on [$tie getName], not on a tie-low net"
}
set irq_held [odb::dbNet_create $block u_regs/irq_held]
join_pin $block $irq_mux A0 $irq_next
join_pin $block $irq_mux S $end_late
join_pin $block $irq_mux X $irq_held
join_pin $block $irq_flop D $irq_held

# List what stays on eng_done
foreach iterm [$end_late getITerms] {
    if {![$iterm isOutputSignal]} {
        puts "done: eng_done still drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}

# Free the changed nets of their wires
set names {}
foreach net [lsort -unique $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend names [$net getName]
}
set list [open [file join $layout_dir done_nets.txt] w]
puts $list [join [lsort $names] \n]
close $list
set list [open [file join $layout_dir done_used.txt] w]
puts $list [join [lsort -unique $used] \n]
close $list
puts "done: [llength $names] nets changed: [join [lsort $names] {, }]"

write_db [file join $layout_dir done_edited.odb]
write_def [file join $layout_dir done_edited.def]
