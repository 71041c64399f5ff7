# Metal-only change of release 1.4, connections

source [file join [file dirname [info script]] .. flow settings.tcl]
read_db [file join $layout_dir start.odb]
set block [ord::get_db_block]
set changed {}
set used {}

proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "metal: no instance $name"
    }
    return $inst
}

proc pin_net {block name pin} {
    set net [[[find_inst $block $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "metal: $name/$pin is on no net"
    }
    return $net
}

# Connect a pin to a net and note both nets
proc join_pin {block name pin net} {
    global changed used
    set iterm [[find_inst $block $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend changed $old
    }
    $iterm connect $net
    lappend changed $net
    if {[string match spare_* $name]} {
        lappend used $name
    }
    puts "metal: $name/$pin from [expr {$old eq "NULL" ? "open" : [$old getName]}] to [$net getName]"
}

# Gate the interrupt with the next values of DONE and IRQ_EN
# The D net of irq_en is driven by an o21ai_1, too weak for a wire to any cluster, so its next value is formed again
# from the write-enable term and the written bit. The AND of the present values stays, so that the interrupt still
# rises one cycle after them. The mux serves as an AND gate with an inverted select, since its A1 input stays tied low.
set irq_flop {u_regs/regs_irq$_DFF_PP0_}
set present_and u_regs/_1478_
set irq_en_gate u_regs/_1473_
set keep_gate spare_04_o21ai_1
set irq_mux spare_04_mux_0
set present [pin_net $block $irq_flop D]
if {[[[find_inst $block $present_and] findITerm X] getNet] ne $present} {
    error "metal: $present_and does not drive the D pin of regs_irq"
}
set irq_en_write [pin_net $block $irq_en_gate A2]
set written_bit [[[find_inst $block {u_regs/sampled_wdata[2]$_DFF_P_}] findITerm Q] getNet]
set irq_drop [odb::dbNet_create $block u_regs/irq_drop]
set irq_d [odb::dbNet_create $block u_regs/irq_d]
join_pin $block $keep_gate A1 $irq_en_write
join_pin $block $keep_gate A2 $written_bit
join_pin $block $keep_gate B1 $present
join_pin $block $keep_gate Y $irq_drop
join_pin $block $irq_mux S $irq_drop
join_pin $block $irq_mux A0 [pin_net $block {u_regs/done$_DFFE_PP0P_} D]
join_pin $block $irq_mux X $irq_d
join_pin $block $irq_flop D $irq_d

# Add the third stage of the acknowledge synchronizer
set stage_1 {u_port/u_ack_sync/stage[1]$_DFF_PP0_}
set stage_0 {u_port/u_ack_sync/stage[0]$_DFF_PP0_}
set flop spare_44_flop_0
set clear_and spare_44_and_0
set stage_1_net [pin_net $block $stage_1 Q]
set stage_2_net [odb::dbNet_create $block u_port/u_ack_sync/stage_2]
set stage_2_d [odb::dbNet_create $block u_port/u_ack_sync/stage_2_d]

# Move every load of stage 1 to stage 2, the scan path to stage 0 included
foreach iterm [$stage_1_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    join_pin $block [[$iterm getInst] getName] [[$iterm getMTerm] getName] $stage_2_net
}
join_pin $block $clear_and A $stage_1_net
join_pin $block $clear_and B [pin_net $block {u_port/u_engine_reset_sync/stage[1]$_DFF_PP0_} Q]
join_pin $block $clear_and X $stage_2_d
join_pin $block $flop D $stage_2_d
join_pin $block $flop Q $stage_2_net

# Clock, reset and scan of the new stage
# The scan enable branches of the port's flops already drive the library's fanout limit of 8, so the flop takes the
# nearest branch with room, that of the mask unit's first words.
join_pin $block $flop CLK [pin_net $block $stage_1 CLK]
join_pin $block $flop RESET_B [pin_net $block $stage_1 RESET_B]
join_pin $block $flop SCD $stage_1_net
set scan_enable [pin_net $block {u_mask/mask_word[2]$_DFF_P_} SCE]
if {[llength [$scan_enable getITerms]] > 8} {
    error "metal: scan enable net [$scan_enable getName] has no room for another load"
}
join_pin $block $flop SCE $scan_enable

# Free the changed nets of their wires
set names {}
foreach net [lsort -unique $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend names [$net getName]
}
set list [open [file join $layout_dir metal_nets.txt] w]
puts $list [join [lsort $names] \n]
close $list
set list [open [file join $layout_dir metal_used.txt] w]
puts $list [join [lsort -unique $used] \n]
close $list
puts "metal: [llength $names] nets changed: [join [lsort $names] {, }]"

write_db [file join $layout_dir metal_edited.odb]
write_def [file join $layout_dir metal_edited.def]
