# ECO stage under laypnr

# Each stage ends on the checks that apply to it, as in the layout flow.
set stage $::env(ECO_STAGE)
switch $stage {
    place {
        check_run -allow STA-1556 {clocked power_grid placement}
    }
    route {
        check_run -allow {STA-1556 DRT-9890} {power_grid placement routed route_violations}
    }
    fix {
        # The router holds none of the LEF's density, current or preferred-enclosure rules (DRT-9890).
        check_run -allow {STA-1556 DRT-9890} {clocked power_grid placement routed route_violations antennas}
    }
    default {
        check_run {clocked power_grid placement}
    }
}
source [file join [file dirname [info script]] pnr_hooks.tcl]
source [file join [file dirname [info script]] .. eco $stage.tcl]
