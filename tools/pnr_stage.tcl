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
    default {
        check_run {clocked power_grid placement}
    }
}
source [file join [file dirname [info script]] .. flow $stage.tcl]
