# View stage under laypnr

# Each view stage ends on the checks that apply to its session.
set stage $::env(VIEWS_STAGE)
switch $stage {
    abstract {
        check_run {power_grid placement}
    }
    timing_model {
        # The model leaves out exceptions with -to (LPN-0006). Those are the crossing bounds inside the block and
        # the reset bounds, so the reset pins keep a plain setup check against each clock in the model.
        check_run -allow LPN-0006 {clocked power_grid placement}
    }
    check_views {
        # This session reads only the views, so no check on a database applies. In the functional mode every
        # scan_out is held low, so the models give those pins no timing group (STA-9716).
        check_run -allow STA-9716 {}
    }
    default {
        error "views: no stage $stage"
    }
}
source [file join [file dirname [info script]] .. flow $stage.tcl]
