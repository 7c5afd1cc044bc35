# Chip synthesis

yosys -import

set top serval_chip
set build_dir $::env(CHIP_BUILD)
set netlist $::env(CHIP_NETLIST)
set core_rtl $::env(CHIP_CORE_RTL)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read pads, cells and memories as black boxes
read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory [lsort [glob $kit/sg13g2_sram/lib/RM_IHPSG13_1P_*_slow_1p08V_125C.lib]] {
  read_liberty -lib $memory
}

# Read the chip, keeping the core partition a black box
read_slang --top $top --blackboxed-module serval_core -Wno-unconnected-inout-port \
  rtl/serval_chip.sv {*}$core_rtl
hierarchy -check -top $top
setattr -set keep 1 t:sg13g2_IOPad*

# Drop the parameters that the black box carries onto its instance, since the layout tools read none
set instance_dump [file dirname $netlist]/core_instance.il
tee -q -o $instance_dump dump t:serval_core
set channel [open $instance_dump]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
    setparam -unset $name t:serval_core
  }
}
close $channel

# Check the pad count of every kind
foreach {master count} {
  sg13g2_IOPadIn 41
  sg13g2_IOPadOut16mA 34
  sg13g2_IOPadTriOut16mA 1
  sg13g2_IOPadVdd 4
  sg13g2_IOPadVss 4
  sg13g2_IOPadIOVdd 4
  sg13g2_IOPadIOVss 4
} {
  log "Checking $count $master"
  select -assert-count $count t:$master
}
select -assert-count 1 t:serval_core
select -assert-count 93 t:*

# Check that every port bit reaches its own pad directly, on a copy split into bits
design -save chip
splitnets -ports
select -assert-count 76 x:*
select -assert-count 76 x:* %x1:+\[pad\] t:sg13g2_IOPad* %i
select -assert-none x:* t:sg13g2_IOPad* %x1:+\[pad\] w:* %i %d
design -load chip
check -assert

# Write the netlist
opt_clean
stat
write_verilog -noattr $netlist
