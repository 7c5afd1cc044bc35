# Core picture

read_db $::env(IN_ODB)

# Show cells, macros and pins without the supply grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# Render the die at about 800 pixels
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set area [list 0 0 $width $height]
save_image -area $area -resolution [expr {max($width, $height) / 800.0}] $::env(OUT_PNG)
if {![file exists $::env(OUT_PNG)]} {
  error "no picture written to $::env(OUT_PNG)"
}
puts "Wrote $::env(OUT_PNG)"
