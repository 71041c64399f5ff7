# Spare cell placement

source [file join [file dirname [info script]] .. flow settings.tcl]
read_db [file join $layout_dir start.odb]
set block [ord::get_db_block]
set db [ord::get_db]

# Index the fill by row
set fill_by_row [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
        dict lappend fill_by_row [lindex [$inst getLocation] 1] $inst
    }
}

# Place the spares and ties of the plan in place of fill
set removed [open [file join $layout_dir spare_fill_removed.txt] w]
set plan [open $::env(SPARE_PLAN)]
set spares {}
set nets 0
while {[gets $plan line] >= 0} {
    switch [lindex $line 0] {
        cell {
            lassign $line kind name master_name x y orient
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spare: no master $master_name"
            }
            set right [expr {$x + [$master getWidth]}]
            set kept {}
            foreach fill [expr {[dict exists $fill_by_row $y] ? [dict get $fill_by_row $y] : {}}] {
                lassign [$fill getLocation] fill_x
                set fill_right [expr {$fill_x + [[$fill getMaster] getWidth]}]
                if {$fill_x < $right && $fill_right > $x} {
                    puts $removed "[$fill getName] [[$fill getMaster] getName] $fill_x $y $name"
                    odb::dbInst_destroy $fill
                } else {
                    lappend kept $fill
                }
            }
            dict set fill_by_row $y $kept
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend spares $inst
        }
        net {
            set net [odb::dbNet_create $block [lindex $line 1]]
            foreach pin [lrange $line 2 end] {
                set split [string last / $pin]
                set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
                [$inst findITerm [string range $pin [expr {$split + 1}] end]] connect $net
            }
            incr nets
        }
    }
}
close $plan
close $removed
puts "spare: placed [llength $spares] spares and ties, connected $nets tie nets"

# Keep repair off the spares and ties
foreach inst $spares {
    $inst setDoNotTouch 1
}

# Fill the rest of each gap
global_connect
filler_placement $fill_cells
check_placement -verbose -report_file_name [file join $layout_dir spare_place.placement.rpt]

write_db [file join $layout_dir spare_placed.odb]
write_def [file join $layout_dir spare_placed.def]
