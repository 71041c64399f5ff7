# View stage under laypnr

# Each view stage ends on the checks that apply to its session.
set stage $::env(VIEWS_STAGE)
switch $stage {
    abstract - parasitics {
        check_run {power_grid placement}
    }
    timing_model {
        check_run {clocked power_grid placement}
    }
    check_spef {
        # This session reads the netlist and the parasitics, with no placement or tree to check.
        check_run {}
    }
    check_views {
        # This session reads only the abstract and the parasitics, so no check on a database applies.
        check_run {}
    }
    check_models {
        # This session reads only the models. A pin that has no arc in the mode has no timing group (STA-9716).
        check_run -allow STA-9716 {}
    }
    default {
        error "views: no stage $stage"
    }
}
source [file join [file dirname [info script]] .. flow $stage.tcl]
