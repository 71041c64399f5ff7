# Parasitics of a routed layout, with or without its fill
#
# Runs in openroad, which reads the layout from its DEF as sign-off does. Reads FILL_DEF and writes FILL_SPEF (as
# extracted) and, for each corner, the same file with its capacitance scaled as in flow/parasitics.tcl: FILL_SPEF with
# _slow and _fast before its extension. The extraction rules are the kit's.
#
# The extraction reads no fill shape. With FILL_GROUND=1 each fill shape of the DEF becomes a special wire of VSS in
# this session, which the extraction sees as a grounded conductor beside the signal wires. With FILL_GROUNDED_DEF set,
# that model of the layout is also written there as a DEF, for timing alone: its VSS net is in pieces.
#
# Names in the layout hold the slash of the modules that synthesis flattened, so the SPEF gives | as its divider,
# and the slash stays part of each name.

source [file join [file dirname [info script]] views_settings.tcl]
set_thread_count $threads

foreach name {FILL_DEF FILL_SPEF} {
    if {![info exists ::env($name)]} {
        error "fill parasitics: $name is not set"
    }
}
set def_file [file normalize $::env(FILL_DEF)]
set raw [file normalize $::env(FILL_SPEF)]
if {![file exists $def_file]} {
    error "fill parasitics: $def_file is missing"
}
foreach lef [concat [list $tech_lef $cell_lef] [lmap master $sram_masters {file join $kit_dir lef $master.lef}]] {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set fills [$block getFills]
if {[info exists ::env(FILL_GROUND)] && $::env(FILL_GROUND)} {
    if {[llength $fills] == 0} {
        error "fill parasitics: $def_file holds no fill to ground"
    }
    set vss [$block findNet VSS]
    if {$vss eq "NULL"} {
        error "fill parasitics: no VSS net"
    }
    set swire [odb::dbSWire_create $vss ROUTED]
    foreach fill $fills {
        set rect [$fill getRect]
        odb::dbSBox_create $swire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
        odb::dbFill_destroy $fill
    }
    puts "fill parasitics: [llength $fills] fill shapes tied to VSS"
    if {[info exists ::env(FILL_GROUNDED_DEF)]} {
        write_def [file normalize $::env(FILL_GROUNDED_DEF)]
        puts "fill parasitics: wrote the model with the fill on VSS to $::env(FILL_GROUNDED_DEF)"
    }
} elseif {[llength $fills] > 0} {
    error "fill parasitics: $def_file holds [llength $fills] fill shapes, and FILL_GROUND is not set"
} else {
    puts "fill parasitics: no fill in $def_file"
}
extract_parasitics -ext_model_file $extraction_rules
write_spef $raw.tmp

# Give | as the divider, and scale the capacitance to each corner
# Only the header lines change, as in sign-off's own files, so the values stay as extracted.
proc copy_spef {source_file target_file scale} {
    set source [open $source_file r]
    set target [open $target_file w]
    set seen {}
    while {[gets $source line] >= 0} {
        if {[regexp {^\*DIVIDER\s+/\s*$} $line]} {
            set line "*DIVIDER |"
            lappend seen divider
        } elseif {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            set line "*C_UNIT $scale PF"
            lappend seen unit
        }
        puts $target $line
        if {[llength $seen] == 2} {
            break
        }
    }
    fcopy $source $target
    close $source
    close $target
    if {[llength $seen] != 2} {
        file delete $target_file
        error "fill parasitics: no *DIVIDER / or *C_UNIT 1 PF line in $source_file"
    }
}
copy_spef $raw.tmp $raw 1
dict for {corner scale} $corner_capacitance {
    set spef "[file rootname $raw]_$corner[file extension $raw]"
    copy_spef $raw.tmp $spef $scale
    puts "fill parasitics: $spef, capacitance times $scale"
}
file delete $raw.tmp
puts "fill parasitics: $raw from $def_file"
