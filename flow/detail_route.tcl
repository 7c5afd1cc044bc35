# Core detailed routing

# 14 threads: nothing else runs beside the core flow in make signoff, and detailed routing is most
# of its time (runs clean-6 and profile-2); the count is fixed so that a run repeats exactly
set_thread_count 14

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

# Count what the router left
# Antennas are repaired in the timing ECO, which routes every net again. A round of diodes and
# detailed routing here took as long as the first route (27 minutes), because the router started
# again from about 8,000 violations.
set violations [drt::detailed_route_num_drvs]
puts "detail_route: $violations violations left"
check_antennas -report_file $reports/detail_route_antennas.rpt
puts "detail_route: [ant::antenna_violation_count] antenna violations"
check_placement -verbose -report_file_name $reports/detail_route_check_placement.rpt

write_db $::env(OUT_ODB)
