# Parasitic annotation of the released netlist

source [file join [file dirname [info script]] views_settings.tcl]
foreach name {VIEWS_CORNER VIEWS_SPEF} {
    if {![info exists ::env($name)]} {
        error "spef: $name is not set"
    }
}
set corner $::env(VIEWS_CORNER)
if {![dict exists $corner_capacitance $corner]} {
    error "spef: no corner $corner"
}
set spef [file normalize $::env(VIEWS_SPEF)]
set netlist [file join $views_dir pka.v]
foreach input [list $netlist $spef] {
    if {![file exists $input]} {
        error "spef: $input is missing"
    }
}
set failures 0

proc fail {message} {
    puts "spef: FAIL $message"
    incr ::failures
}

# Link the netlist at this corner
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
foreach lef [concat [list $tech_lef $cell_lef] [lmap master $sram_masters {file join $kit_dir lef $master.lef}]] {
    read_lef $lef
}
read_verilog $netlist
link_design $top
set block [ord::get_db_block]
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        incr nets
    }
}
read_spef $spef

# Sort the drivers that have no parasitics
# A driver pin without a net (the spare cells' outputs) has none to read. A net of its driver alone has no wire, so
# an extraction can leave it out, and each such net is listed for comparison between files.
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "spef: no count in the annotation report\n$report"
}
set listed 0
set open_pins 0
set lone_nets {}
foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)/([^/\s]+)$} $line -> instance_name pin_name]} {
        continue
    }
    incr listed
    set instance [$block findInst $instance_name]
    if {$instance eq "NULL" || [$instance findITerm $pin_name] eq "NULL"} {
        fail "the annotation report lists $instance_name/$pin_name, which the netlist lacks"
        continue
    }
    set net [[$instance findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
        incr open_pins
    } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        lappend lone_nets "[$net getName] $instance_name/$pin_name"
    } else {
        fail "net [$net getName], driven by $instance_name/$pin_name, has no parasitics in $spef"
    }
}
if {$listed != $unannotated + $partial} {
    fail "the annotation report counts [expr {$unannotated + $partial}] drivers and lists $listed"
}
if {$partial > 0} {
    fail "$partial drivers have parasitics in part"
}
foreach entry [lsort $lone_nets] {
    lassign $entry net_name pin
    puts "spef: net without load or parasitics: $net_name, driven by $pin"
}
puts "spef: $spef at $corner, $nets nets of $netlist, $unannotated drivers without parasitics,\
    $open_pins of them on no net and [llength $lone_nets] on a net without load"

# Stop on any failure
if {$failures > 0} {
    error "spef: $failures checks failed"
}
puts "spef: every net of the netlist with a load has parasitics in $spef"
