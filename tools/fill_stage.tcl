# Fill stage under laypnr

set stage $::env(FILL_STAGE)
switch $stage {
    fill {
        check_run {power_grid placement}
    }
    default {
        error "fill: no stage $stage"
    }
}
source [file join [file dirname [info script]] .. flow $stage.tcl]
