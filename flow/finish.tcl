# Core fill and hand-off views

set_thread_count 8

# Write every line at once, so that the log shows a long stage's progress
fconfigure stdout -buffering line

# Read the design and both corners
source [file join [file dirname [info script]] platform.tcl]
read_db $::env(IN_ODB)
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $stdcell_lib($corner)
  foreach lib $sram_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set out_dir [file dirname $::env(OUT_ODB)]
set reports $::env(REPORTS)
file mkdir $reports

# Fill the rows
# Plain fill cells only, because decap cells break the kit's M1.b spacing.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/finish_check_placement.rpt

# Check that no instance shares its name with a net, which the written Verilog cannot express
set block [ord::get_db_block]
set net_names [dict create]
foreach net [$block getNets] {
  dict set net_names [$net getName] 1
}
set clashes [lmap inst [$block getInsts] {expr {[dict exists $net_names [$inst getName]] ? [$inst getName] : [continue]}}]
if {[llength $clashes] > 0} {
  error "finish: [llength $clashes] instances share their names with nets, such as [lrange $clashes 0 4]"
}

# Write the database, the DEF and the netlist before extraction
write_db $::env(OUT_ODB)
write_def [file join $out_dir final.def]
write_verilog -remove_cells $fill_cells [file join $out_dir final.v]
puts "finish: wrote $::env(OUT_ODB), final.def and final.v"

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef [file join $reports final.spef]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $reports final.spef]
}

# Return the worst slack and total negative slack in ns at a corner
proc slack_summary {corner kind} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set wns 1e9
  foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1] {
    set wns [expr {min($wns, [get_property $path slack])}]
  }
  return [format "%s %s WNS %.3f TNS %.3f failing %d" $corner $kind $wns $total [llength $paths]]
}

# Report slack on the extracted wires
set handle [open $reports/finish_timing.rpt w]
foreach corner {slow fast} {
  foreach kind {max min} {
    set line [slack_summary $corner $kind]
    puts "finish: $line"
    puts $handle $line
  }
}
close $handle
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/finish_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/finish_hold_paths.rpt
report_clock_skew > $reports/finish_skew.rpt
check_antennas -report_file $reports/finish_antennas.rpt
report_design_area
