# Layout stage under laypnr

# laypnr runs with --no-guess, so a constraint that matches nothing stops the stage.
# Each stage then ends on the checks that apply to it: the grid only once it exists, and
# placement and the rails only once the cells are legal.
set stage $::env(LAYOUT_STAGE)
switch $stage {
    floorplan - macros - pins - scan_swap - place - scan_stitch {
        check_run clocked
    }
    pdn {
        check_run {clocked power_grid}
    }
    cts {
        # The tree hook removes the SRAM clock latency once it is built (CTS-9357).
        # From the tree on, two corners share a session, and the closing checks name none of them (STA-1556).
        check_run -allow {CTS-9357 STA-1556} {clocked power_grid placement}
    }
    global_route - timing - repair_report {
        check_run -allow STA-1556 {clocked power_grid placement}
    }
    route {
        # The router holds none of the LEF's density, current or preferred-enclosure rules (DRT-9890).
        # The decks and the drop check judge those.
        check_run -allow {STA-1556 DRT-9890} {clocked power_grid placement routed route_violations antennas}
    }
    default {
        check_run {clocked power_grid placement}
    }
}
source [file join [file dirname [info script]] pnr_hooks.tcl]
source [file join [file dirname [info script]] .. flow $stage.tcl]
