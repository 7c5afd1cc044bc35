# Core clock tree repair

set_thread_count 8

# Read the design, both corners and both modes
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] slack.tcl]
source [file join [file dirname [info script]] clocks.tcl]
read_db $::env(IN_ODB)
read_views
set ::clock_tree_built 1
read_modes $::env(SDC) $::env(SHIFT_SDC)

set block [ord::get_db_block]
set reports [file join [file dirname $::env(OUT_ODB)] reports]
file mkdir $reports
set_kit_wire_rc $scenes
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
estimate_parasitics -placement

# Report the trees before repair
foreach scene $scenes {
  foreach kind {max min} {
    puts "cts: before repair [slack_summary $scene $kind]"
  }
}

# Upsize or buffer the slow clock leaves
# Sign-off allows 150 ps of clock-pin slew at the typical corner, about 190 ps at the slow one, and
# routed leaves come out longer than these estimates.
upsize_clock_drivers 0.15 cts
buffer_clock_leaves 0.15 100 cts
global_connect
detailed_placement
estimate_parasitics -placement
upsize_clock_drivers 0.15 cts

# Repair setup, then hold, in both modes at both corners
# Setup is repaired with a margin because it reads worse at global route than after the tree.
set start [clock seconds]
repair_timing -setup -setup_margin 0.2 -repair_tns 100
puts "cts: setup repair took [expr {[clock seconds] - $start}] s"
set start [clock seconds]
puts "cts: [protect_port_paths 1] nets between ports kept free of hold delay"
repair_timing -hold -hold_margin 0.05
protect_port_paths 0
puts "cts: hold repair took [expr {[clock seconds] - $start}] s"

# Legalize
global_connect
detailed_placement
check_placement -verbose -report_file_name $reports/cts_check_placement.rpt

# Check the supplies of the added cells
set problems 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      puts "cts: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr problems
    }
  }
}
if {$problems > 0} {
  error "cts: $problems unconnected supply pins"
}

# Check that no instance shares its name with a net
set net_names [dict create]
foreach net [$block getNets] {
  dict set net_names [$net getName] 1
}
set clashes [lmap inst [$block getInsts] {expr {[dict exists $net_names [$inst getName]] ? [$inst getName] : [continue]}}]
if {[llength $clashes] > 0} {
  error "cts: [llength $clashes] instances share their names with nets, such as [lrange $clashes 0 4]"
}

write_db $::env(OUT_ODB)

# Report slack at both corners
estimate_parasitics -placement
set handle [open $reports/cts_timing.rpt w]
foreach scene $scenes {
  foreach kind {max min} {
    set line [slack_summary $scene $kind]
    puts "cts: $line"
    puts $handle $line
  }
}
close $handle
report_checks -path_delay max -corner func_slow -group_path_count 3 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/cts_setup_paths.rpt
report_checks -path_delay min -corner func_fast -group_path_count 3 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/cts_hold_paths.rpt

# Report skew and insertion per clock
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt
report_insertion cts $reports/cts_insertion.rpt

report_design_area
