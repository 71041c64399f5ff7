# Metal fill on a copy of a routed layout
#
# Reads FILL_DIR/routed.odb, a copy of a released routed database, and draws metal fill on it by the installed
# flow's IHP fill rules, read in place. Writes, beside it:
#   filled.odb    the layout with its fill as fill shapes
#   fill.tsv       every fill shape: layer, stream layer and datatype, and its box in database units
# The released database, DEF, GDS and views are never written.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

if {![info exists ::env(FILL_DIR)]} {
    error "fill: FILL_DIR is not set"
}
set fill_dir [file normalize $::env(FILL_DIR)]
set fill_rules [file join $kit_dir fill.json]
foreach input [list [file join $fill_dir routed.odb] $fill_rules] {
    if {![file exists $input]} {
        error "fill: $input is missing"
    }
}

# Layers that the block fills
# Metal1 to Metal5 and TopMetal1. TopMetal2 carries the chip's supply grid over the block, so the chip fills it.
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set dropped_layers {TopMetal2}
# Stream layer of each, with the filler datatype that the kit's density deck reads
set stream_layers {Metal1 8 Metal2 10 Metal3 30 Metal4 50 Metal5 67 TopMetal1 126 TopMetal2 134}
set filler_datatype 22

read_db [file join $fill_dir routed.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[llength [$block getFills]] > 0} {
    error "fill: the routed layout already holds [llength [$block getFills]] fill shapes"
}

# Draw the fill over the die
density_fill -rules $fill_rules

# Fill Metal1 to Metal5 again at the kit's own limits
# The flow's rules alone (shapes of 2 x 5 um, 1.0 um from wires and 1.2 um apart) leave Metal2 under the kit's 25 %
# in some 800 um windows of every release (16.1 % at the least, in release 1.6) and Metal3 and Metal4 in some of
# release 1.5 or 1.6, since the wires in the logic between the SRAMs leave few gaps that wide. They leave Metal1 at
# about 27.5 % and Metal5 at 32.6 % to 34.1 % over the block, under the kit's global 35 %, since they put almost no
# Metal1 fill between the cells. The rules in flow/fill_kit_limits.json add shapes on Metal1 to Metal5 from 5 um down
# to the kit's least width of 1.0 um, 0.42 um from wires and from other fill: the least width and spacings of the
# kit's SG13G2 Layout Rules, section Metal(n):filler (MFil.a1, MFil.a2, MFil.b, MFil.c). They go into the gaps that
# the first pass left. FILL_FLOW_RULES_ONLY=1 leaves this pass out.
set kit_limit_rules [file join [file dirname [info script]] fill_kit_limits.json]
if {![info exists ::env(FILL_FLOW_RULES_ONLY)] || !$::env(FILL_FLOW_RULES_ONLY)} {
    set first [llength [$block getFills]]
    density_fill -rules $kit_limit_rules
    puts "fill: [expr {[llength [$block getFills]] - $first}] shapes added on Metal1 to Metal5 at the kit's limits"
}

# Count the shapes by layer, and take off the layers that the block leaves to the chip
set drawn [dict create]
set removed [dict create]
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    dict incr drawn $layer
    if {$layer ni $fill_layers} {
        dict incr removed $layer
        odb::dbFill_destroy $fill
    }
}
dict for {layer count} $drawn {
    puts "fill: $layer $count shapes drawn"
}
dict for {layer count} $removed {
    puts "fill: $layer $count shapes removed, since the chip fills this layer"
}

# Keep fill away from the wires of the listed nets
# FILL_KEEPOUT_NETS names nets whose slew or delay has too little room for the fill's capacitance. Every fill shape
# on a net's routing layer, or on the layer above or below it, that comes within the keep-out of one of its wires
# goes. The keep-out is the flow's own spacing of fill from wires, 1.0 um, unless FILL_KEEPOUT gives another.
set keepout_nets {}
if {[info exists ::env(FILL_KEEPOUT_NETS)]} {
    set keepout_nets $::env(FILL_KEEPOUT_NETS)
}
set keepout 1.0
if {[info exists ::env(FILL_KEEPOUT)]} {
    set keepout $::env(FILL_KEEPOUT)
}
if {[llength $keepout_nets] > 0} {
    set margin [expr {round($keepout * $dbu)}]
    set boxes [dict create]
    foreach name $keepout_nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "fill: no routed net $name to keep fill from"
        }
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set level [[$shape getTechLayer] getRoutingLevel]
            foreach near [list [expr {$level - 1}] $level [expr {$level + 1}]] {
                dict lappend boxes $near [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                    [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
            }
        }
    }
    set kept_out 0
    foreach fill [$block getFills] {
        set level [[$fill getTechLayer] getRoutingLevel]
        if {![dict exists $boxes $level]} {
            continue
        }
        set rect [$fill getRect]
        foreach box [dict get $boxes $level] {
            lassign $box x0 y0 x1 y1
            if {[$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0} {
                odb::dbFill_destroy $fill
                incr kept_out
                break
            }
        }
    }
    puts "fill: $kept_out shapes removed within $keepout um of the wires of [join $keepout_nets {, }]"
}

# List the fill that stays
set channel [open [file join $fill_dir fill.tsv] w]
puts $channel "# Metal fill of [file join $fill_dir routed.odb], written by flow/fill.tcl: layer, stream layer, datatype,\
    box in database units ($dbu per um)"
set kept [dict create]
set area [dict create]
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    dict incr kept $layer
    dict set area $layer [expr {[dict exists $area $layer] ? [dict get $area $layer] : 0.0}]
    dict set area $layer [expr {[dict get $area $layer] + double([$rect dx]) * [$rect dy] / $dbu / $dbu}]
    puts $channel [join [list $layer [dict get $stream_layers $layer] $filler_datatype \
        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] "\t"]
}
close $channel
foreach layer $fill_layers {
    if {![dict exists $kept $layer]} {
        error "fill: no fill on $layer"
    }
    puts [format "fill: %s %d shapes kept, %.0f um2" $layer [dict get $kept $layer] [dict get $area $layer]]
}
write_db [file join $fill_dir filled.odb]
write_def [file join $fill_dir filled.def]
