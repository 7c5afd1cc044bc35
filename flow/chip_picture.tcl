# Chip layout picture

read_db $::env(IN_ODB)

# Show pads, bond pads, the partition, the core ring and the straps, without instance names
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# Render the die at about 400 pixels
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
save_image -area [list 0 0 $width $height] -resolution [expr {max($width, $height) / 400.0}] $::env(OUT_PNG)
if {![file exists $::env(OUT_PNG)]} {
  error "no picture written to $::env(OUT_PNG)"
}
puts "Wrote $::env(OUT_PNG)"
