# Compact derivative settings

# SRAMs
# L0, L1, P0 and P1 take the 64-word macro, and K and X keep the 256-word one.
set compact_master RM_IHPSG13_1P_64x64_c2_bm_bist
lappend sram_masters $compact_master
lappend slow_libs [file join $sram_lib_dir ${compact_master}_slow_1p08V_125C.lib]
lappend fast_libs [file join $sram_lib_dir ${compact_master}_fast_1p32V_m55C.lib]

# Outline
# Frozen with the derivative's RTL from release 1.4's routed layout (run 16): 574,702 um2 of cells and
# 2 x 93,180 + 4 x 50,489 = 388,317 um2 of SRAMs need 1,719,677 um2 of core at 56%. 3,460 sites by 273 rows give
# 1660.80 x 1031.94 um (56.2%), and release 1.4's margins make the die 1675.20 x 1047.06 um, 1.600:1.
set expected_cell_area 574702
set core_sites 3460
set core_rows 273
set core_width [expr {$core_sites * 0.48}]
set core_height [expr {$core_rows * 3.78}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

# Macros
# The gap between P0 and P1 carries K's and X's words into band A on its upright tracks, so no cell stands in it.
set channel_density 0.0

# Pins
# 138 slots at 0.96 um would overrun the 91.84 um foot between K and X, so the pins step by one track.
# Pins on one layer stay two tracks apart.
set pin_pitch 0.48

# Spares
# Release 1.3's clusters, placed by the flow after detailed placement and before the tree, as in release 1.5.
set spare_cells 1
set spare_max_share 2.0
