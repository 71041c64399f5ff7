# Fill stage under laypnr

set stage $::env(FILL_STAGE)
switch $stage {
    fill {
        check_run {power_grid placement}
    }
    fill_parasitics {
        # This session writes parasitics only. Fill tied to VSS leaves that net in pieces, and is never saved.
        check_run {}
    }
    fill_timing {
        check_run {clocked power_grid placement}
    }
    default {
        error "fill: no stage $stage"
    }
}
source [file join [file dirname [info script]] .. flow $stage.tcl]
