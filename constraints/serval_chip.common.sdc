# Chip constraints common to both modes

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

# Pad allowances in ns for the bounds of asynchronous paths
# The core partition bounds these paths at its own pins, so the chip adds the slow-corner pad delay
# with its 5% derate (0.78 ns through sg13g2_IOPadIn and 3.80 ns from c2p into 6 pF, as given in
# Port budgets of the core partition, section Pad delays)
set input_pad 1.0
set output_pad 4.0

# Board at the pads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 6.0 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
