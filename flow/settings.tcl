# Layout settings

set root [file normalize [file join [file dirname [info script]] ..]]
set layout_dir [file join $root build layout]
if {[info exists ::env(LAYOUT_DIR)]} {
    set layout_dir [file normalize $::env(LAYOUT_DIR)]
}
file mkdir $layout_dir

# Inputs
set netlist [file join $root build synth pka.v]
if {[info exists ::env(LAYOUT_NETLIST)]} {
    set netlist [file normalize $::env(LAYOUT_NETLIST)]
}
set flow_sdc [file join $root constraints pka_flow.sdc]
if {[info exists ::env(LAYOUT_SDC)]} {
    set flow_sdc [file normalize $::env(LAYOUT_SDC)]
}
set func_sdc [file join $root constraints pka_func.sdc]
if {[info exists ::env(LAYOUT_FUNC_SDC)]} {
    set func_sdc [file normalize $::env(LAYOUT_FUNC_SDC)]
}
set top pka

# Kit
# Take the kit's views from the open flow's IHP platform, because sign-off reads those and the kit's
# own technology LEF names a via rule that they lack.
set kit_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set tech_lef [file join $kit_dir lef sg13g2_tech.lef]
set cell_lef [file join $kit_dir lef sg13g2_stdcell.lef]
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_lef [file join $kit_dir lef $sram_master.lef]
# A derivative may add SRAM masters of other sizes; the released layouts have one.
set sram_masters [list $sram_master]
proc sram_cells {} {
    set cells {}
    foreach master $::sram_masters {
        set cells [concat $cells [get_cells -hierarchical -filter "ref_name == $master"]]
    }
    return $cells
}

# Read the SRAM's timing from the kit itself
# The platform's copy gives the data outputs' 64 fF load limit in farads as a quoted string, which the layout
# tool takes as zero, so its repair gave up on every SRAM output and left three of them over 64 fF once routed.
set sram_lib_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib]
set slow_libs [list \
    [file join $kit_dir lib sg13g2_stdcell_slow_1p08V_125C.lib] \
    [file join $sram_lib_dir ${sram_master}_slow_1p08V_125C.lib]]
set wire_rc_file [file join $kit_dir setRC.tcl]
set site CoreSite

# Outline
# Frozen at RTL freeze from the routed layout of run 04: 556,420 um2 of cells after scan, the trees,
# repair and port buffers, and 6 x 784.48 x 118.78 = 559,083 um2 of SRAMs. At 56% the core needs
# 1,991,970 um2. 3,725 sites by 294 rows give 1788.00 x 1111.32 um (56.1%), and margins of 7.20 um
# and 7.56 um make the die 1802.40 x 1126.44 um, 1.600:1. The outline never grows after this.
set expected_cell_area 556420
set target_utilization 0.56
set core_sites 3725
set core_rows 294
set core_margin_x 7.20
set core_margin_y 7.56
set core_width [expr {$core_sites * 0.48}]
set core_height [expr {$core_rows * 3.78}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

# Tracks
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# Macros
# Band B holds the low-rate logic between the K/X and P rows. Band A takes the rest of the height.
set band_b_height 200.34
set macro_halo 10.0
set channel_density 0.3
set macro_rows {
    u_bank_l0 west top    R0
    u_bank_l1 east top    R0
    u_bank_p0 west middle MX
    u_bank_p1 east middle MX
    u_bank_k  west bottom MX
    u_bank_x  east bottom MX
}

# Pins
# The register port faces band B from the west, the random-number and scan ports from the east,
# and the clocks and resets sit between them.
set pin_layers {Metal2 Metal4}
set pin_pitch 0.96
set pin_size {0.2 0.72}
set pin_groups {
    {reg_req reg_write reg_addr* reg_wdata*}
    {reg_ack reg_rdata* reg_irq}
    {clk rst_n}
    {pclk prst_n}
    {rng_*}
    {scan_en scan_mode scan_in*}
    {scan_out*}
}

# Power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 4.0
set strap_pitch 75.6
set strap_offset 20.0
set sram_strap_width 3.0
set sram_strap_pitch 20.0
set sram_strap_offset 6.0

# Scan
set scan_chains_clk 7
set scan_chains_pclk 1
set scan_row_band 15.12
set scan_gate_cell sg13g2_and2_1

# Placement
set place_density 0.62
set threads 4
if {[info exists ::env(LAYOUT_THREADS)]} {
    set threads $::env(LAYOUT_THREADS)
}

# Corners
# The SRAM has no fast view at -40 C, so its -55 C view stands in at the fast corner.
set fast_libs [list \
    [file join $kit_dir lib sg13g2_stdcell_fast_1p32V_m40C.lib] \
    [file join $sram_lib_dir ${sram_master}_fast_1p32V_m55C.lib]]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_dlh*
    sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

# Spares
# The released layouts take their spares by an ECO on the routed design, so the flow places none.
set spare_cells 0

# Port buffers
set port_buffer sg13g2_buf_4

# Clock tree
# The kit's fanout limit of 8 binds the tree too, so no cluster holds more sinks.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_max_skew 0.20
set sram_clock_lead 0.30
set sram_clock_lead_tolerance 0.10

# Timing repair
set setup_margin 0.05
set hold_margin 0.03
set sram_hold_margin 0.03
# Hold repair pads with the longest delay cell only. Each path into an SRAM needs a few tenths of a nanosecond,
# and smaller cells and buffers only raised the count.
set hold_unused_cells {sg13g2_buf_* sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

# Routing
set route_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_threads 8
if {[info exists ::env(ROUTE_THREADS)]} {
    set route_threads $::env(ROUTE_THREADS)
}
set extraction_rules [file join $kit_dir IHP_rcx_patterns.rules]

# Speed grade
# A speed grade's own settings follow the released ones and replace what they name.
if {[info exists ::env(LAYOUT_GRADE)]} {
    source [file normalize $::env(LAYOUT_GRADE)]
}

# Derivative
# A derivative's own settings follow the released ones in the same way.
if {[info exists ::env(LAYOUT_DERIVATIVE)]} {
    source [file normalize $::env(LAYOUT_DERIVATIVE)]
}
