# Macro placement

source [file join [file dirname [info script]] stage.tcl]
open_stage 1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# Find the SRAMs by master and bank name
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    if {![regexp {(?:^|[./])(u_bank_[a-z0-9]+)[./]} [$inst getName] -> bank]} {
        error "macros: SRAM [$inst getName] lies in no bank"
    }
    if {[dict exists $banks $bank]} {
        error "macros: bank $bank holds two SRAMs"
    }
    dict set banks $bank $inst
}

# Place the two columns of three
# The middle row stands band B above the tallest SRAM, which is the bottom row's.
proc snap {value} {
    return [expr {int(round(double($value) / $::grid)) * $::grid}]
}
set band_b [expr {round($band_b_height * $dbu)}]
set bottom_height [tcl::mathfunc::max {*}[lmap inst [dict values $banks] {[$inst getMaster] getHeight}]]
foreach {bank column row orient} $macro_rows {
    if {![dict exists $banks $bank]} {
        error "macros: no SRAM found for $bank"
    }
    set inst [dict get $banks $bank]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    switch $column {
        west { set x $core_x0 }
        east { set x [expr {$core_x1 - $width}] }
    }
    switch $row {
        top { set y [expr {$core_y1 - $height}] }
        middle { set y [expr {$core_y0 + $bottom_height + $band_b}] }
        bottom { set y $core_y0 }
    }
    $inst setOrient $orient
    $inst setLocation [snap $x] [snap $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-10s %-26s %s at (%.2f, %.2f)" $bank [$inst getName] $orient \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Check that every SRAM is legal
set placed [dict values $banks]
if {[llength $placed] != [llength $macro_rows] / 4} {
    error "macros: [llength $placed] SRAMs found, [expr {[llength $macro_rows] / 4}] expected"
}
foreach inst $placed {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
        error "macros: $name leaves the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        error "macros: $name is off the manufacturing grid"
    }
    foreach other $placed {
        set next [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
                && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "macros: $name overlaps [$other getName]"
        }
    }
}
puts "macros: [llength $placed] SRAMs inside the core, on grid, without overlap"

# Cut the rows under the SRAMs
cut_rows

# Add a placement halo around each SRAM
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $placed {
    set box [$inst getBBox]
    set x0 [expr {max($core_x0, [$box xMin] - $halo)}]
    set y0 [expr {max($core_y0, [$box yMin] - $halo)}]
    set x1 [expr {min($core_x1, [$box xMax] + $halo)}]
    set y1 [expr {min($core_y1, [$box yMax] + $halo)}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1 $inst
}

# Thin out the channel between the partial-sum banks
# The M~ stream and the staging traffic climb from band B to band A here, so cells are kept sparse.
set west [[dict get $banks u_bank_p0] getBBox]
set east [[dict get $banks u_bank_p1] getBBox]
set channel [odb::dbBlockage_create $block \
    [expr {[$west xMax] + $halo}] [$west yMin] [expr {[$east xMin] - $halo}] [$west yMax]]
$channel setMaxDensity [expr {$channel_density * 100.0}]
puts [format "macros: channel %.2f um wide, %d%% density beside the partial-sum banks" \
    [expr {double([$east xMin] - [$west xMax]) / $dbu}] [expr {round($channel_density * 100)}]]

save_stage 2_macros.odb
