# Block abstract

source [file join [file dirname [info script]] views_settings.tcl]
read_db [file join $views_dir final.odb]

# Write the abstract
# Every layer in use is blocked over the whole block, because the chip routes over it on TopMetal2 alone.
set lef [file join $views_dir pka.lef]
write_abstract_lef -bloat_occupied_layers $lef
puts "abstract: $lef"
