# Flat chip for one corner and mode

# Check the inputs
foreach name {CHIP_NETLIST CORE_NETLIST CORE_SPEF} {
  if {![file isfile $::env($name)]} {
    fail "input $name $::env($name) is missing"
  }
}
set chip_sdc [file join [file dirname [info script]] .. constraints serval_chip.$::env(MODE).sdc]
if {![file isfile $chip_sdc]} {
  fail "constraints $chip_sdc are missing"
}

# Read the kit views of the corner, pads included
source [file join [file dirname [info script]] .. flow platform.tcl]
set pad_lib(slow) $pdk_ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set pad_lib(typ) $pdk_ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
set pad_lib(fast) $pdk_ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
if {![info exists stdcell_lib($::env(CORNER))]} {
  fail "no Liberty for a corner named $::env(CORNER)"
}
read_liberty $stdcell_lib($::env(CORNER))
foreach lib $sram_libs($::env(CORNER)) {
  read_liberty $lib
}
read_liberty $pad_lib($::env(CORNER))

# Link the chip over the core's final netlist
read_verilog $::env(CORE_NETLIST)
read_verilog $::env(CHIP_NETLIST)
link_design serval_chip
if {![llength [get_cells -quiet u_core]]} {
  fail "the chip netlist has no instance u_core"
}

# Read the constraints with the tree built, then the parasitics
# The SPEF is read after the SDC's set_load, which a later load would leave timed wrongly.
set ::clock_tree_built 1
read_sdc $chip_sdc

# Add the core's crossings, which the chip's own constraints cannot name while the core is a block
read_sdc [file join [file dirname [info script]] .. constraints serval_$::env(MODE)_crossings.sdc]
read_spef -path u_core $::env(CORE_SPEF)
set chip_parasitics [file isfile $::env(CHIP_SPEF)]
if {$chip_parasitics} {
  read_spef $::env(CHIP_SPEF)
} else {
  puts "note: chip parasitics $::env(CHIP_SPEF) are missing, so the chip's own wires are timed as ideal"
}
report_parasitic_annotation
