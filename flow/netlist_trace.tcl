# Netlist tracing for scan

# Tell flops and scan flops by their pins
proc is_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}]
}

proc is_scan_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"
        && [$master findMTerm CLK] ne "NULL"}]
}

# Find drivers and inputs
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_terms {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc single_input {inst} {
    set inputs [input_terms $inst]
    if {[llength $inputs] == 1} {
        return [lindex $inputs 0]
    }
    return NULL
}

# Trace a clock pin back through gates and buffers to its port
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists ::clock_roots($name)]} {
            return $::clock_roots($name)
        }
        set path($name) 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                foreach seen [array names path] {
                    set ::clock_roots($seen) [$bterm getName]
                }
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [single_input $inst]
        }
        if {$next eq "NULL"} {
            break
        }
        set net [$next getNet]
    }
    error "clock of [[$iterm getInst] getName] leads to no port"
}

# Tell a synchronizer's first stage
# Its data comes from a port, a tie cell or a flop of the other clock, through buffers at most.
proc is_first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 1
        }
        set source [$driver getInst]
        if {[is_scan_flop $source]} {
            return [expr {[clock_root [$source findITerm CLK]] ne $domain}]
        }
        set inputs [input_terms $source]
        if {[llength $inputs] != 1} {
            return [expr {[llength $inputs] == 0}]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 1
}

# Find the port behind a net, through buffers and inverters
proc port_behind {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set input [single_input [$driver getInst]]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}
