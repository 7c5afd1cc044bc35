# Core global routing

set_thread_count 8

# Write every line at once, so that the log shows a long stage's progress
fconfigure stdout -buffering line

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
set reports $::env(REPORTS)
file mkdir $reports

set_kit_wire_rc $scenes
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Route signals on Metal2 to Metal5 and clocks on Metal4 and Metal5
# The tree was built and timed with Metal4 and Metal5 wires, which have a quarter to a half of
# the resistance of Metal2 and Metal3. With clocks on every layer, gated leaves of the east reached
# 1.03 ns of slew at their flip-flops and the fast corner missed hold by 0.85 ns on 761 endpoints.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Keep Metal2 clear for pin access
# Crowded Metal2 slows detailed routing most, so it gives up half of its tracks. The horizontal
# layers keep nearly all of theirs, because bank 5's pin channel, under the link and descriptor
# memories, carries about 170 wires at its mouths, and with 0.5 or even 0.3 on Metal3 the router
# spilled them across the SRAMs.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0

# Repair hold on placement parasitics before routing
# Incremental sessions rerouted for 12 minutes after a handful of hold buffers, and setup read
# 1.8 ns worse after it, so hold is repaired first and the design is routed once after it.
set start [clock seconds]
estimate_parasitics -placement
puts "global_route: [protect_port_paths 1] nets between ports kept free of hold delay"
repair_timing -hold -hold_margin 0.05
protect_port_paths 0
global_connect
detailed_placement
puts "global_route: hold repair took [expr {[clock seconds] - $start}] s"

# Route
set start [clock seconds]
global_route -congestion_iterations 100 -congestion_report_file $reports/global_route_congestion.rpt -verbose
puts "global_route: routing took [expr {[clock seconds] - $start}] s"

# Report slack on the routed estimate
estimate_parasitics -global_routing
foreach scene $scenes {
  foreach kind {max min} {
    puts "global_route: before repair [slack_summary $scene $kind]"
  }
}

# Repair setup on the routed estimate
set start [clock seconds]
global_route -start_incremental

# Repair the test pins' trees with their constants lifted
# Case analysis holds scan_en and test_mode in both modes, and repair_design leaves a constant
# net alone, so their trees kept the fanout buffers of placement (sg13g2_buf_1 on nets of up to
# 2.4 mm) and reached 6.5 ns of slew at the slow corner. Lifting them in the functional mode is
# enough. The first pass only splits test_mode's port net by fanout, so a second one follows.
# Slew and capacitance keep a margin of 20%, because the detailed routes of long nets carry 10 to
# 25% more capacitance than even the scaled estimate (run rc-cal), and run full-1 ended with 102
# pins over the capacitance limit after passing it here.
set_mode func
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length 1000 -slew_margin 20 -cap_margin 20
repair_design -max_wire_length 1000 -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_timing -setup -repair_tns 100
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion.rpt
puts "global_route: setup repair took [expr {[clock seconds] - $start}] s"

# Put jumpers on the global routes that break the antenna rules
# The detailed route saves its wires' paths as the global routes that the timing ECO keeps, so
# jumpers added here reach the ECO. Without them, the first detailed route of gate-1 left 697
# antenna nets, and an ECO keeping those routes left 692 after its own detailed route, where one
# that routed globally again and repaired there left 165. Diodes wait for the ECO, after its timing
# repair: placed here, they took 17 nets over the library's fanout limit of 8, and the ECO's
# repair_design split them with sg13g2_buf_1 drivers on 1.4 mm nets (setup -2.7 ns). The repair
# comes after the setup repair, because straight after the first global route it left the next
# repair_design to stop with EST-0104 (inconsistent parasitics state).
# A margin of 30% gives jumpers to nets just under the limit too, because detailed routes run
# longer than global ones: grt-ant-3, with 10%, had 261 nets over on the global routes and 375 after
# detailed routing.
check_antennas -report_file $reports/global_route_antennas_before.rpt
puts "global_route: [ant::antenna_violation_count] antenna violations on the global routes before repair"
set start [clock seconds]
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30 -jumper_only
puts "global_route: jumpers on the global routes took [expr {[clock seconds] - $start}] s"
check_antennas -report_file $reports/global_route_antennas.rpt
puts "global_route: [ant::antenna_violation_count] antenna violations on the global routes"

# Check the placement and the supplies of the added cells
check_placement -verbose -report_file_name $reports/global_route_check_placement.rpt
set problems 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      puts "global_route: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr problems
    }
  }
}
if {$problems > 0} {
  error "global_route: $problems unconnected supply pins"
}

write_db $::env(OUT_ODB)

# Report slack and wire length
estimate_parasitics -global_routing
set handle [open $reports/global_route_timing.rpt w]
foreach scene $scenes {
  foreach kind {max min} {
    set line [slack_summary $scene $kind]
    puts "global_route: $line"
    puts $handle $line
  }
}
close $handle
report_checks -path_delay max -corner func_slow -group_path_count 3 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/global_route_setup_paths.rpt
report_checks -path_delay min -corner func_fast -group_path_count 3 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/global_route_hold_paths.rpt
report_clock_skew > $reports/global_route_skew.rpt
report_insertion global_route $reports/global_route_insertion.rpt
report_design_area
