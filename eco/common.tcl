# ECO settings and procedures

# Setup margin of the ECO's repairs
# Sign-off timed the first routed ECO 0.28 ns worse than the layout tool did on the same wires (its own extraction
# at maximum RC against the tool's), so the new logic is repaired with that much and a little more in hand.
set eco_setup_margin 0.35

# Lock the start layout's cells in place, or give them back their own placement status
proc lock_start_cells {lock} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} {
            $inst setPlacementStatus [expr {$lock ? "LOCKED" : [dict get $::start_cells [$inst getName]]}]
        }
    }
}

# Keep repair off the start layout's cells
proc hold_start_cells {hold} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} {
            $inst setDoNotTouch $hold
        }
    }
}

# Take the wires off nets, so that routing redoes them
proc destroy_wires {nets} {
    set block [ord::get_db_block]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Record every net with its pins
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
    return $pins
}

# List the nets that are new or whose pins changed since a record
proc changed_nets {before} {
    set changed {}
    dict for {name pins} [net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}
