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
    if {[file size $report] == 0} {
        puts "$stage: every endpoint is constrained"
        return
    }

    # Pass over spare flops whose clock pin a tie cell holds, since they have no clock by design
    set channel [open $report]
    set lines [split [string trimright [read $channel]] "\n"]
    close $channel
    set tied 0
    set left {}
    foreach line $lines {
        set pin [string trim $line]
        if {[regexp {^\s} $line] && [tied_clock_pin $pin]} {
            incr tied
        } elseif {![regexp {^Warning: There are [0-9]+ unclocked register/latch pins\.$} $line]} {
            lappend left $line
        }
    }
    if {[llength $left] > 0 || $tied == 0} {
        error "$stage: unconstrained endpoints or unclocked registers, listed in $report"
    }
    puts "$stage: every endpoint is constrained, and $tied spare flops have their clock pins tied"
}

# Tell whether a flop's clock pin is held by a tie cell
proc tied_clock_pin {name} {
    set split [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL" || [string range $name [expr {$split + 1}] end] ne "CLK"} {
        return 0
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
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
