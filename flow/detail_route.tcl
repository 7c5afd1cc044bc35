# Core detailed routing

set_thread_count 8

# Write every line at once, so that the log shows a long stage's progress
fconfigure stdout -buffering line

# Read the design
source [file join [file dirname [info script]] platform.tcl]
read_db $::env(IN_ODB)
set reports $::env(REPORTS)
file mkdir $reports

# Route on Metal2 to Metal5 along the global routes
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set start [clock seconds]
detailed_route -output_drc $reports/detail_route_drc.rpt -save_guide_updates -verbose 1
puts "detail_route: routing took [expr {[clock seconds] - $start}] s"

# Repair antennas on the routed wires and route the touched nets again
check_antennas -report_file $reports/detail_route_antennas_before.rpt
puts "detail_route: [ant::antenna_violation_count] antenna violations after routing"
# Every other cell is locked while the diodes are placed. Left free, legalizing 1,405 diodes moved
# cells across the whole core and the second route started again from 28,503 violations.
set block [ord::get_db_block]
foreach round {1 2} {
  if {[ant::antenna_violation_count] == 0} {
    break
  }
  set start [clock seconds]
  set locked [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  global_connect
  detailed_route -output_drc $reports/detail_route_drc.rpt -save_guide_updates -verbose 1
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "detail_route: antenna round $round took [expr {[clock seconds] - $start}] s"
  check_antennas -report_file $reports/detail_route_antennas_round$round.rpt
  puts "detail_route: [ant::antenna_violation_count] antenna violations after round $round"
}

# Count what the router left
set violations [drt::detailed_route_num_drvs]
puts "detail_route: $violations violations left"
check_antennas -report_file $reports/detail_route_antennas.rpt
puts "detail_route: [ant::antenna_violation_count] antenna violations"
check_placement -verbose -report_file_name $reports/detail_route_check_placement.rpt

write_db $::env(OUT_ODB)
