# Filled view stage under laypnr

set stage $::env(FILL_VIEWS_STAGE)
switch $stage {
    fill_model {
        check_run {clocked power_grid placement}
    }
    default {
        error "fill views: no stage $stage"
    }
}
source [file join [file dirname [info script]] .. flow $stage.tcl]
