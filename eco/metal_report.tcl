# Metal-only change, wires and timing of the changed nets

source [file join [file dirname [info script]] .. flow settings.tcl]
set corner $::env(METAL_CORNER)
set mode $::env(METAL_MODE)
set views_dir $::env(VIEWS_DIR)

# Load one corner and one mode
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db [file join $views_dir final.odb]
set ::clock_tree_built 1
read_sdc [file join $root constraints pka_$mode.sdc]
set_propagated_clock [all_clocks]
read_spef [file join $views_dir pka_$corner.spef]

# Worst slew of each changed net
set list [open [file join $layout_dir metal_nets.txt]]
set nets [split [string trim [read $list]] \n]
close $list
foreach name $nets {
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -of_objects [get_nets [string map {\\ {}} $name]]] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "metal report: %s %s net %s: slew %.3f ns at %s" $mode $corner $name $worst $worst_pin]
}

# Slack at the endpoints of the change
set endpoints {
    {u_regs/regs_irq$_DFF_PP0_/D}
    spare_44_flop_0/D
    spare_44_flop_0/SCD
    {u_port/u_ack_sync/stage[0]$_DFF_PP0_/SCD}
    {u_port/reg_ack$_DFFE_PP0P_/D}
    {u_port/port_request$_DFFE_PP0P_/D}
}
foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    puts [format "metal report: %s %s %s: setup %.3f ns, hold %.3f ns" $mode $corner $endpoint \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}

# Crossing delays of the acknowledge and the interrupt, from register to first stage
foreach {from to} {
    {u_regs/regs_ack$_DFFE_PP0P_} {u_port/u_ack_sync/stage[0]$_DFF_PP0_/D}
    {u_regs/regs_irq$_DFF_PP0_} {u_port/u_irq_sync/stage[0]$_DFF_PP0_/D}
} {
    puts "metal report: $mode $corner crossing $from to $to"
    report_checks -from [get_cells $from] -to [get_pins $to] -path_delay max -format end
}
