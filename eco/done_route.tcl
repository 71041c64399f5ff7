# Metal-only change of release 1.10, routing with every other wire held

# As in the spare cell ECO, this scratch session makes every routed net special, with its shapes as special wires,
# routes only the nets that the change freed, and writes a DEF from which their wiring is spliced into the layout.
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $route_threads
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef [file join $kit_dir lef $master.lef]
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_def [file join $layout_dir done_edited.def]
read_sdc $flow_sdc
source $wire_rc_file
set block [ord::get_db_block]

# Read the changed nets
set list [open [file join $layout_dir done_nets.txt]]
set changed [split [string trim [read $list]] \n]
close $list

# Hold every routed net
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held_nets {}
set open_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend open_nets [$net getName]
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
}
puts "done: [llength $held_nets] routed nets held as special wires, [llength $open_nets] nets left to route"

# Only the changed nets may be unrouted
# A net with one pin has no wires, such as the output of a cell that drives nothing.
foreach name $open_nets {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[lsearch -exact $changed $name] < 0} {
        error "done: net $name has no wires in the start layout and is not changed"
    }
}
foreach name $changed {
    if {[lsearch -exact $open_nets $name] < 0} {
        error "done: changed net $name still has wires"
    }
}

# Route the changed nets
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [file join $layout_dir done_route.congestion.rpt]
detailed_route -output_drc [file join $layout_dir done_route.drc.rpt] -top_routing_layer Metal5 -verbose 1

# Write the changed nets alone
# Some held shapes are patches of odd width, which a DEF can't give as special wires, so they go before writing.
foreach net $held_nets {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
}
write_def [file join $layout_dir done_nets.def]
