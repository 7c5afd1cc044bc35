# Timing scenes of the core flow

# Read the cell and SRAM views of both corners
proc read_views {} {
  global stdcell_lib sram_libs scene_libs
  foreach corner {slow fast} {
    set scene_libs($corner) [concat [list $stdcell_lib($corner)] $sram_libs($corner)]
    foreach lib $scene_libs($corner) {
      read_liberty $lib
    }
  }
}

# Read both modes' constraints and time each mode at each corner
# Repair then sees the shift mode's scan-in paths, which the functional mode leaves without a hold
# check because their clocks are asynchronous there.
proc read_modes {func_sdc shift_sdc} {
  global scene_libs
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  foreach mode {func shift} {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $scene_libs($corner)
    }
  }
  set_mode func
}

# Read both modes' constraints again, once the clocks are propagated
proc reread_modes {func_sdc shift_sdc} {
  set ::clock_tree_built 1
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  set_mode func
}

set scenes {func_slow func_fast shift_slow shift_fast}
