# Fill tied to a supply rail
#
# Runs in openroad. Reads FILL_DEF, a routed layout with its fill, and writes FILL_RAIL_DEF, the same layout with
# every fill shape a special wire of FILL_RAIL (VDD or VSS). The extraction then sees the fill as a conductor at a
# fixed potential, the model of flow/fill_parasitics.tcl. That rail's wires are then in pieces, so the other rail
# alone can be judged for drop on this model.

source [file join [file dirname [info script]] views_settings.tcl]

foreach name {FILL_DEF FILL_RAIL FILL_RAIL_DEF} {
    if {![info exists ::env($name)]} {
        error "fill rail: $name is not set"
    }
}
set rail $::env(FILL_RAIL)
if {$rail ni {VDD VSS}} {
    error "fill rail: no rail $rail"
}
set def_file [file normalize $::env(FILL_DEF)]
if {![file exists $def_file]} {
    error "fill rail: $def_file is missing"
}

# Read the filled layout
foreach lef [concat [list $tech_lef $cell_lef] [lmap master $sram_masters {file join $kit_dir lef $master.lef}]] {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set fills [$block getFills]
if {[llength $fills] == 0} {
    error "fill rail: $def_file holds no fill"
}
set net [$block findNet $rail]
if {$net eq "NULL" || ![$net isSpecial]} {
    error "fill rail: no special net $rail"
}

# Move each fill shape onto the rail
set swire [odb::dbSWire_create $net ROUTED]
foreach fill $fills {
    set rect [$fill getRect]
    odb::dbSBox_create $swire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
    odb::dbFill_destroy $fill
}
puts "fill rail: [llength $fills] fill shapes tied to $rail"
write_def [file normalize $::env(FILL_RAIL_DEF)]
puts "fill rail: wrote $::env(FILL_RAIL_DEF)"
