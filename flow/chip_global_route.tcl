# Chip global routing

set_thread_count $::env(CHIP_THREADS)
fconfigure stdout -buffering line

read_db $::env(IN_ODB)
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]

# Leave the pad nets to the bond pads
# Each package pin's net joins only the pad's pin and the bond pad abutting it, with no wire between.
set pad_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] eq "SIGNAL"} {
    $net setSpecial
    incr pad_nets
  }
}
puts "global_route: $pad_nets pad nets are joined by abutment"

# Route the pads to the partition on Metal1 to Metal5
set_routing_layers -signal Metal1-Metal5
set start [clock seconds]
global_route -congestion_iterations 50 -congestion_report_file $reports/global_route_congestion.rpt -verbose
puts "global_route: routing took [expr {[clock seconds] - $start}] s"

# Count antenna violations on the guides
check_antennas -report_file $reports/global_route_antennas.rpt
puts "global_route: [ant::antenna_violation_count] antenna violations on the global routes"

write_db $::env(OUT_ODB)
