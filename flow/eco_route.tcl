# Core patch routing with every other net held

set_thread_count $::env(THREADS)

# Write every line at once, so that the log shows a long stage's progress
fconfigure stdout -buffering line

# Read the design with its held nets as special wiring
# The router reads its own earlier wires back wrongly on this kit (DRT-1010, and over a million
# shorts where the wires were kept as regular wiring), so every routed net is given to it as
# fixed special wiring, and only the changed nets are routed.
source [file join [file dirname [info script]] platform.tcl]
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(HELD_DEF)
set stage $::env(STAGE)
set reports $::env(REPORTS)

# Route the changed nets globally and in detail
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set start [clock seconds]
global_route -congestion_report_file $reports/${stage}_congestion.rpt
puts "$stage: global routing took [expr {[clock seconds] - $start}] s"
set start [clock seconds]
detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
puts "$stage: routing took [expr {[clock seconds] - $start}] s"
puts "$stage: [drt::detailed_route_num_drvs] violations left"

write_def $::env(OUT_DEF)
