# Router's parasitics of both corners

source [file join [file dirname [info script]] views_settings.tcl]
set_thread_count $threads
read_db [file join $views_dir final.odb]
set spef_dir $views_dir
if {[info exists ::env(PARASITICS_DIR)]} {
    set spef_dir [file normalize $::env(PARASITICS_DIR)]
}
file mkdir $spef_dir

# Extract the wires once
# The views of releases 1.1 to 1.8 took their parasitics from this session. Those of release 1.9 on come from
# OpenROAD's extraction of the routed DEF (flow/fill_parasitics.tcl), as sign-off's timing does, and the views'
# self-test gives this file in place of that one, which the check must refuse.
set raw [file join $spef_dir pka.raw.spef]
extract_parasitics -ext_model_file $extraction_rules
write_spef $raw

# Scale the capacitance to each corner
# Only the unit line carries the factor, as in sign-off's own files, so the values stay as extracted.
dict for {corner scale} $corner_capacitance {
    set spef [file join $spef_dir pka_$corner.spef]
    set source [open $raw r]
    set target [open $spef w]
    set scaled 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            puts $target "*C_UNIT $scale PF"
            set scaled 1
            break
        }
        puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    if {!$scaled} {
        file delete $spef
        error "parasitics: no *C_UNIT 1 PF line in the extracted SPEF"
    }
    puts "parasitics: $spef, capacitance times $scale"
}
file delete $raw
