# Power grid

source [file join [file dirname [info script]] stage.tcl]
open_stage 4_scan_swap.odb

# Connect the supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Check that no supply pin is left open
set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
            puts "pdn: open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {$open_pins > 0} {
    error "pdn: $open_pins supply pins on no net"
}

# Lay rails and the block's straps
# The TopMetal1 straps are the block's supply pins, so the chip grid on TopMetal2 lands on them.
define_pdn_grid -name core -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# Cross the SRAM supply pins
# The SRAM's VDD!, VDDARRAY! and VSS! run upright on Metal4, so Metal5 straps cross them.
define_pdn_grid -name sram -macro -cells $sram_masters
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $strap_layer]

# Build and check the grid
pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [file join $layout_dir pdn.$net.rpt]
    puts "pdn: $net connected"
}

save_stage 5_pdn.odb
