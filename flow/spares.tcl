# Spare cells

# Plan the clusters on the legal placement
set spare_start [file join $layout_dir spare_start.def]
set spare_plan [file join $layout_dir spare_plan.txt]
write_def $spare_start
exec python3 [file join $root scripts spare_plan.py] $spare_start $cell_lef $spare_plan --max-share $spare_max_share \
    >@ stdout

# Place the spares and ties of the plan
set block [ord::get_db_block]
set db [ord::get_db]
set spares {}
set tie_nets 0
set plan [open $spare_plan]
while {[gets $plan line] >= 0} {
    switch [lindex $line 0] {
        cell {
            lassign $line kind name master_name x y orient
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend spares $inst
        }
        net {
            set net [odb::dbNet_create $block [lindex $line 1]]
            foreach pin [lrange $line 2 end] {
                set split [string last / $pin]
                set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
                [$inst findITerm [string range $pin [expr {$split + 1}] end]] connect $net
            }
            incr tie_nets
        }
    }
}
close $plan
puts "spares: placed [llength $spares] spares and ties, connected $tie_nets tie nets"

# Keep the tree and repair off the spares and ties
# The cells stay fixed in place through every later legalization.
foreach inst $spares {
    $inst setDoNotTouch 1
}
global_connect
