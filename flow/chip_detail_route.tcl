# Chip detailed routing

set_thread_count $::env(CHIP_THREADS)
fconfigure stdout -buffering line

read_db $::env(IN_ODB)
set reports $::env(REPORTS)
file mkdir $reports

# Route along the global routes
set_routing_layers -signal Metal1-Metal5
set start [clock seconds]
detailed_route -output_drc $reports/detail_route_drc.rpt -save_guide_updates -verbose 1
puts "detail_route: routing took [expr {[clock seconds] - $start}] s"

# Repair antennas and route the touched nets again
check_antennas -report_file $reports/detail_route_antennas_before.rpt
puts "detail_route: [ant::antenna_violation_count] antenna violations after routing"
if {[ant::antenna_violation_count] > 0} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  global_connect
  detailed_route -output_drc $reports/detail_route_drc.rpt -save_guide_updates -verbose 1
}

# Count what the router left
puts "detail_route: [drt::detailed_route_num_drvs] violations left"
check_antennas -report_file $reports/detail_route_antennas.rpt
puts "detail_route: [ant::antenna_violation_count] antenna violations"
check_placement -verbose -report_file_name $reports/detail_route_check_placement.rpt

write_db $::env(OUT_ODB)
