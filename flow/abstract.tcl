# Block abstract

source [file join [file dirname [info script]] views_settings.tcl]
read_db [file join $views_dir final.odb]
set block [ord::get_db_block]

# Write the abstract
# Every layer in use is blocked over the whole block, because the chip routes over it on TopMetal2 alone.
set lef [file join $views_dir pka.lef]
set draft [file join $views_dir pka.draft.lef]
write_abstract_lef -bloat_occupied_layers $draft

# Sum the antenna areas of the cells behind each signal pin
# An input takes the gate area of every cell input on its net, and an output the diffusion area of its driver.
set antenna {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set direction [$bterm getIoType]
    set total 0.0
    set cells {}
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {$direction eq "INPUT" && [$mterm getIoType] eq "INPUT" && [$mterm hasDefaultAntennaModel]} {
            set areas [[$mterm getDefaultAntennaModel] getGateArea]
        } elseif {$direction eq "OUTPUT" && [$mterm getIoType] eq "OUTPUT"} {
            set areas [$mterm getDiffArea]
        } else {
            continue
        }
        foreach pair $areas {
            set total [expr {$total + [lindex $pair 0]}]
        }
        lappend cells [[$mterm getMaster] getName]
    }
    if {$total <= 0.0} {
        error "abstract: no antenna area behind the $direction pin $name"
    }
    dict set antenna $name [list $direction $total [lsort -unique $cells]]
}

# Hold the written antenna areas to the cells, and add any that are missing
# The kit's cell LEF gives a gate area under ANTENNAMODEL OXIDE1 and a diffusion area under no model.
set source [open $draft r]
set lines [split [read $source] "\n"]
close $source
set result {}
set pin {}
set found 0
set added 0
set checked 0
foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> name] && [dict exists $antenna $name]} {
        set pin $name
        set found 0
        set model 0
    }
    if {$pin ne {}} {
        lassign [dict get $antenna $pin] direction total
        set keyword [expr {$direction eq "INPUT" ? "ANTENNAGATEAREA" : "ANTENNADIFFAREA"}]
        if {[regexp {^\s+ANTENNAMODEL OXIDE1 ;$} $line]} {
            set model 1
        }
        if {[regexp "^\\s+$keyword\\s+(\\S+)" $line -> written]} {
            if {abs($written - $total) > 0.0001} {
                error "abstract: $pin has $keyword $written, the cells behind it [format %.4f $total]"
            }
            set found 1
            incr checked
        }
        if {[regexp {^    PORT$} $line] && !$found} {
            if {$direction eq "INPUT" && !$model} {
                lappend result "    ANTENNAMODEL OXIDE1 ;"
            }
            lappend result [format "    %s %.6f ;" $keyword $total]
            set found 1
            incr added
        }
        if {[regexp "^  END $pin$" $line]} {
            set pin {}
        }
    }
    lappend result $line
}
set target [open $lef w]
puts -nonewline $target [join $result "\n"]
close $target
file delete $draft
puts "abstract: [dict size $antenna] signal pins, $checked antenna areas as written and equal to the cells, $added added"

# Print the range of each kind
foreach {direction keyword} {INPUT ANTENNAGATEAREA OUTPUT ANTENNADIFFAREA} {
    set areas [lsort -real [lmap {name item} $antenna { expr {[lindex $item 0] eq $direction ? [lindex $item 1] : [continue]} }]]
    puts [format "abstract: %d %s pins, %s %.4f to %.4f um2" [llength $areas] [string tolower $direction] $keyword \
        [lindex $areas 0] [lindex $areas end]]
}
puts "abstract: $lef"
