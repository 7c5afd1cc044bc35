# Core partition constraints common to both modes

# Return the objects that each pattern matches, and stop on a pattern that matches nothing
proc required {command args} {
  set objects {}
  foreach pattern $args {
    set found [$command -quiet $pattern]
    if {![llength $found]} {
      error "[info script]: '$command $pattern' matches nothing"
    }
    lappend objects {*}$found
  }
  return $objects
}

# Port budgets in ns at the partition's pins, from the chip's by the pad delays (Serval-CSW specification, Port budgets)
set strobe_input_min 1.75
set strobe_input_max 13.41
set strobe_output_min 1.21
set strobe_output_max 11.98
set strobe_miso_min 1.30
set strobe_miso_max 12.12
set strobe_enable_min 0.85
set strobe_enable_max 12.12
set spi_input_min -0.25
set spi_input_max 45.41
set spi_miso_min 1.30
set spi_miso_max 49.12
set spi_enable_min 0.85
set spi_enable_max 49.12

# Pads at the boundary
# An sg13g2_IOPadIn output drives every input about as strongly as sg13g2_buf_4
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# Outputs see a pad's c2p or c2p_en pin and 50 fF of chip wiring
set_load 0.09 [required get_ports tx_* irq]
set_load 0.08 [required get_ports spi_miso spi_miso_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
