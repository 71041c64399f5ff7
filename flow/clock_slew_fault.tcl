# Clock slew fault copy

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] netlist_trace.tcl]
read_db [file normalize $::env(CLOCK_SLEW_FAULT_SOURCE)]
set block [ord::get_db_block]
set weakest sg13g2_buf_1

# Pick the clk tree buffer with the longest routed output net
set dbu [$block getDbUnitsPerMicron]
set nets [list [[$block findBTerm clk] getNet]]
set seen [dict create]
set planted ""
set longest 0
while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [is_flop $inst] || [is_scan_flop $inst]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
            set output [$inst findITerm X]
            if {[[$inst getMaster] findMTerm GCLK] ne "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            set wire [[$output getNet] getWire]
            if {$wire eq "NULL"} {
                error "clock_slew_fault: [[$output getNet] getName] is not routed"
            }
            if {[$wire getLength] > $longest} {
                set longest [$wire getLength]
                set planted $inst
            }
        }
    }
    set nets $next
}
if {$planted eq ""} {
    error "clock_slew_fault: no buffer on the clk tree"
}

# Swap it for the weakest buffer, which leaves its whole net far over the limit at the slow corner
set was [[$planted getMaster] getName]
if {![$planted swapMaster [[ord::get_db] findMaster $weakest]]} {
    error "clock_slew_fault: [$planted getName] could not take $weakest"
}
set output [$planted findITerm X]
set pins {}
foreach iterm [[$output getNet] getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
puts [format "clock_slew_fault: %s swapped from %s to %s, its net %s has %.0f um of wire and %d loads" \
    [$planted getName] $was $weakest [[$output getNet] getName] [expr {double($longest) / $dbu}] [expr {[llength $pins] - 1}]]

# Write the copy and the pins of the planted net
write_db [file normalize $::env(CLOCK_SLEW_FAULT_DB)]
set channel [open [file normalize $::env(CLOCK_SLEW_FAULT_PINS)] w]
puts $channel [join [lsort $pins] "\n"]
close $channel
