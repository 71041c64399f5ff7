# Filled view stage under laypnr

set stage $::env(FILL_VIEWS_STAGE)
switch $stage {
    fill_model {
        check_run {clocked power_grid placement}
    }
    check_fill_spef {
        # This session reads the netlist and the parasitics, with no placement or tree to check.
        check_run {}
    }
    default {
        error "fill views: no stage $stage"
    }
}
source [file join [file dirname [info script]] .. flow $stage.tcl]
