# Metal-only change stage of release 1.10 under laypnr

# In the scratch routing session every other net is held as special wires, so only the changed nets are judged there.
set stage $::env(DONE_STAGE)
switch $stage {
    edit {
        check_run {power_grid placement}
    }
    route {
        check_run -allow DRT-9890 {route_violations}
    }
    final {
        # The router holds none of the LEF's density, current or preferred-enclosure rules (DRT-9890).
        check_run -allow {STA-1556 DRT-9890} {clocked power_grid placement routed route_violations antennas}
    }
}
source [file join [file dirname [info script]] .. eco done_$stage.tcl]
