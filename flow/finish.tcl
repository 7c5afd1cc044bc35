# Core fill and hand-off views

set_thread_count 8

# Write every line at once, so that the log shows a long stage's progress
fconfigure stdout -buffering line

# Read the design, both corners and both modes
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] slack.tcl]
source [file join [file dirname [info script]] extract.tcl]
read_db $::env(IN_ODB)
read_views
set ::clock_tree_built 1
read_modes $::env(SDC) $::env(SHIFT_SDC)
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
extract_scenes [file join $reports final]

# Report slack on the extracted wires
set handle [open $reports/finish_timing.rpt w]
foreach scene $scenes {
  foreach kind {max min} {
    set line [slack_summary $scene $kind]
    puts "finish: $line"
    puts $handle $line
  }
}
close $handle
report_checks -path_delay max -corner func_slow -group_path_count 3 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/finish_setup_paths.rpt
report_checks -path_delay min -corner func_fast -group_path_count 3 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/finish_hold_paths.rpt
report_clock_skew > $reports/finish_skew.rpt
check_antennas -report_file $reports/finish_antennas.rpt
report_design_area
