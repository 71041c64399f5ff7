# Stage procedures

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Open the previous stage
proc open_stage {database {sdc ""}} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
    read_db [file join $::layout_dir $database]
    if {$sdc eq ""} {
        set sdc $::flow_sdc
    }
    read_sdc $sdc
    source $::wire_rc_file
}

# Save this stage
proc save_stage {database} {
    write_db [file join $::layout_dir $database]
}

# Stop on unconstrained endpoints
proc require_constrained {stage} {
    set report [file join $::layout_dir $stage.setup.txt]
    check_setup -verbose -unconstrained_endpoints -no_clock > $report
    if {[file size $report] > 0} {
        error "$stage: unconstrained endpoints or unclocked registers, listed in $report"
    }
    puts "$stage: every endpoint is constrained"
}

# Open a stage at the slow and the fast corner
proc open_corners {database {sdc ""}} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
    read_db [file join $::layout_dir $database]
    if {$sdc eq ""} {
        set sdc $::flow_sdc
    }
    read_sdc $sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::wire_rc_file
    set_dont_use $::dont_use_cells
}
