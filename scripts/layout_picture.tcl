# Layout picture

source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)
set width_pixels 1600

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# Draw cells, macros and pins without the supply grid and fill, and the signal wires if asked
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set resolution [expr {double([$die dx]) / $dbu / $width_pixels}]
set routing [expr {[info exists ::env(PICTURE_ROUTING)] && $::env(PICTURE_ROUTING)}]
puts "Drawing $def_file at $resolution um a pixel"
file delete -force $png_file
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  -display_option [list Nets/Signal $routing] \
  -display_option [list Nets/Clock $routing] \
  $png_file
if {![file exists $png_file]} {
  error "no picture written to $png_file"
}
puts "Wrote $png_file"
