# Pin plan settings

# Source the layout settings as the flow does, a grade's or derivative's own following from LAYOUT_GRADE or
# LAYOUT_DERIVATIVE. They need FLOW_HOME and PDK_ROOT for the kit's paths and create LAYOUT_DIR, so the caller
# points LAYOUT_DIR at a folder that exists.
foreach variable {FLOW_HOME PDK_ROOT LAYOUT_DIR} {
    if {![info exists ::env($variable)]} {
        puts stderr "pin plan: $variable is not set"
        exit 1
    }
}
source [file join [file dirname [info script]] .. flow settings.tcl]

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_list {items} {
    return "\[[join $items {, }]\]"
}

# Stop on a missing or malformed setting
foreach name {pin_groups pin_layers pin_pitch pin_size track_pitch_x sram_master sram_lef} {
    if {![info exists $name]} {
        puts stderr "pin plan: setting $name is missing"
        exit 1
    }
}
foreach name {pin_pitch track_pitch_x} {
    if {![string is double -strict [set $name]] || [set $name] <= 0} {
        puts stderr "pin plan: setting $name is [set $name], not a positive number"
        exit 1
    }
}
if {[llength $pin_size] != 2 || ![string is double -strict [lindex $pin_size 0]]
        || ![string is double -strict [lindex $pin_size 1]]} {
    puts stderr "pin plan: setting pin_size is {$pin_size}, not a width and a height"
    exit 1
}
if {[llength $pin_groups] == 0 || [llength $pin_layers] == 0} {
    puts stderr "pin plan: setting pin_groups or pin_layers is empty"
    exit 1
}

# Print the plan as JSON
set sources [list [file normalize [file join [file dirname [info script]] .. flow settings.tcl]]]
foreach variable {LAYOUT_GRADE LAYOUT_DERIVATIVE} {
    if {[info exists ::env($variable)]} {
        lappend sources [file normalize $::env($variable)]
    }
}
set groups {}
foreach group $pin_groups {
    lappend groups [json_list [lmap pattern $group {json_string $pattern}]]
}
puts "\{"
puts "  \"sources\": [json_list [lmap path $sources {json_string $path}]],"
puts "  \"pin_groups\": [json_list $groups],"
puts "  \"pin_layers\": [json_list [lmap layer $pin_layers {json_string $layer}]],"
puts "  \"pin_pitch\": [expr {double($pin_pitch)}],"
puts "  \"pin_size\": [json_list [lmap size $pin_size {expr {double($size)}}]],"
puts "  \"track_pitch_x\": [expr {double($track_pitch_x)}],"
puts "  \"sram_master\": [json_string $sram_master],"
puts "  \"sram_lef\": [json_string $sram_lef]"
puts "\}"
