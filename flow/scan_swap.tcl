# Scan flop swap

source [file join [file dirname [info script]] stage.tcl]
open_stage 3_pins.odb

set db [ord::get_db]
set block [ord::get_db_block]

proc pin_names {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        lappend names [$mterm getName]
    }
    return [lsort $names]
}

# Pair each flop with its scan twin
# A twin has the flop's own pins plus SCD and SCE, so it holds the same function when SCE is low.
set twins [dict create]
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set pins [pin_names $master]
        if {"CLK" ni $pins || "D" ni $pins || "SCE" in $pins} {
            continue
        }
        if {![regexp {^(.*_)(df[a-z0-9_]+)$} [$master getName] -> prefix suffix]} {
            continue
        }
        set twin [$db findMaster ${prefix}s$suffix]
        if {$twin eq "NULL" || [pin_names $twin] ne [lsort [concat $pins SCD SCE]]} {
            continue
        }
        dict set twins [$master getName] $twin
    }
}
puts "scan_swap: [dict size $twins] flop masters with a scan twin"

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: port scan_en has no net"
}

# Swap every flop for its twin
set swapped 0
set orphans {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pins [pin_names $master]
    if {"CLK" ni $pins || "D" ni $pins || "SCE" in $pins} {
        continue
    }
    if {![dict exists $twins [$master getName]]} {
        lappend orphans [$inst getName]
        continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [dict get $twins [$master getName]] ${name}.scan_twin]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    [$twin findITerm SCE] connect $scan_enable
    set output [[$twin findITerm Q] getNet]
    if {$output ne "NULL"} {
        [$twin findITerm SCD] connect $output
    }
    incr swapped
}
if {[llength $orphans] > 0} {
    error "scan_swap: [llength $orphans] flops have no scan twin, such as [lindex $orphans 0]"
}
puts "scan_swap: $swapped flops swapped, SCE on scan_en, SCD on the own Q until stitching"

save_stage 4_scan_swap.odb
