# View settings

source [file join [file dirname [info script]] settings.tcl]
set views_dir [file join $root build views]
if {[info exists ::env(VIEWS_DIR)]} {
    set views_dir [file normalize $::env(VIEWS_DIR)]
}

# Corners
# The kit has one set of extraction rules. As in sign-off, the corners scale its capacitance by 12% and keep
# its resistance.
set corner_capacitance {slow 1.12 fast 0.88}

# Modes
# Each mode has a timing model at each corner.
set view_modes {func shift}
