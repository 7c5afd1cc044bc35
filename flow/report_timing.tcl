# Timing report of a core database

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
set mode $::env(MODE)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : [file join [file dirname $flow_dir] constraints serval_core.$mode.sdc]}]
set report [expr {[info exists ::env(TIMING_REPORT)] ? $::env(TIMING_REPORT) : "[file rootname $::env(IN_ODB)].$mode.timing.rpt"}]
if {![file readable $sdc]} {
  error "report_timing: no constraints for mode '$mode' ($sdc)"
}

puts "report_timing: reading $::env(IN_ODB) at slow_1p08V_125C"
read_db $::env(IN_ODB)
read_liberty $stdcell_lib(slow)
foreach lib $sram_libs(slow) {
  read_liberty $lib
}

# Read the constraints, with propagated clocks once the tree is built
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
puts "report_timing: reading $sdc"
read_sdc $sdc

# Estimate wires from placement, with the kit's layer values
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    error "report_timing: [$inst getName] is not placed, so parasitics cannot be estimated"
  }
}
set_kit_wire_rc
puts "report_timing: estimating parasitics"
estimate_parasitics -placement

# Write the report
puts "report_timing: writing $report"
set handle [open $report w]
puts $handle "# Timing of [file tail $::env(IN_ODB)] in mode $mode at slow_1p08V_125C, written by flow/report_timing.tcl"
close $handle
report_wns >> $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
puts "report_timing: check_setup"
check_setup -verbose >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report

# Print the summary
report_wns
report_tns
report_worst_slack -min

# Fail on endpoints that nothing constrains and on generated clocks that do not trace
set unconstrained [check_setup -unconstrained_endpoints -verbose]
set generated [check_setup -generated_clocks -verbose]
if {!$unconstrained || !$generated} {
  puts "report_timing: FAIL, check_setup reports unconstrained endpoints or a generated clock problem (see $report)"
  exit 1
}
puts "report_timing: check_setup has no unconstrained endpoint and no generated clock problem"
