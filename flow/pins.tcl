# Pin placement

source [file join [file dirname [info script]] stage.tcl]
open_stage 2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the channel's foot between the K and X banks
set west 0
set east [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] > [[$block getCoreArea] yMin]} {
        continue
    }
    if {[$box xMin] == [[$block getCoreArea] xMin]} {
        set west [$box xMax]
    } else {
        set east [$box xMin]
    }
}
set foot_x0 [expr {double($west) / $dbu}]
set foot_x1 [expr {double($east) / $dbu}]
puts [format "pins: south edge from %.2f to %.2f um" $foot_x0 $foot_x1]

# Order the ports by interface
set names {}
foreach bterm [$block getBTerms] {
    lappend names [$bterm getName]
}
set ordered {}
foreach group $pin_groups {
    set members {}
    foreach pattern $group {
        foreach name [lsort -dictionary $names] {
            if {[string match $pattern $name] && $name ni $ordered && $name ni $members} {
                lappend members $name
            }
        }
    }
    lappend ordered {*}$members
    lappend ordered {}
}
set ordered [lrange $ordered 0 end-1]
foreach name $names {
    if {$name ni $ordered} {
        error "pins: port $name is in no group"
    }
}

# Place the ports side by side at the channel's foot
# Neighbours alternate between the two layers, so pins on one layer stand four tracks apart.
# An empty slot separates two interfaces.
set width [expr {[llength $ordered] * $pin_pitch}]
set x [expr {round(($foot_x0 + $foot_x1 - $width) / 2 / $track_pitch_x) * $track_pitch_x}]
set slot 0
foreach name $ordered {
    if {$name ne ""} {
        set layer [lindex $pin_layers [expr {$slot % [llength $pin_layers]}]]
        place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
    }
    set x [expr {$x + $pin_pitch}]
    incr slot
}

# Check that every port landed on the south edge
set die_y0 [[$block getDieArea] yMin]
foreach bterm [$block getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMin] != $die_y0 || [$box xMin] < $west || [$box xMax] > $east} {
        error "pins: [$bterm getName] lies off the channel's foot"
    }
}
puts "pins: [llength [$block getBTerms]] ports on the south edge"

save_stage 3_pins.odb
