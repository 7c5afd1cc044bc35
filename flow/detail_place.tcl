# Core detailed placement

set_thread_count 6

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
read_sdc $::env(SDC)

# Free scan_en, so that repair buffers it like other nets
# The functional constraints hold it at 0, and repair leaves a constant net alone. test_mode
# stays at 0, since freeing it would time the scan returns into tx_data against the line clock.
unset_case_analysis [get_ports scan_en]

set db [ord::get_db]
set block [ord::get_db_block]
set reports [file join [file dirname $::env(OUT_ODB)] reports]
file mkdir $reports

# Set wire parasitics from the kit's layer values
set_kit_wire_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Repair slew, capacitance, fanout and long wires
# Wires over 1 mm get repeaters, whatever their load. In run full-1 the nets left over the
# capacitance limit after routing were single wires of 1.1 to 2.1 mm between the rotators and the
# banks, driven by sg13g2_buf_1, sg13g2_mux2_1 and register outputs.
set start [clock seconds]
estimate_parasitics -placement
repair_design -max_wire_length 1000
global_connect

# Repair setup at the slow corner
# Hold waits for the clock tree, since ideal clocks give it no meaning yet.
repair_timing -setup -setup_margin 0.05 -max_passes 4
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/check_placement.rpt
puts "Repair and detailed placement took [expr {[clock seconds] - $start}] s"

# Check the placement
set core [$block getCoreArea]
set grid [[$db getTech] getManufacturingGrid]
set problems 0
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    puts "unplaced instance [$inst getName]"
    incr problems
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr problems
    }
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro [$inst getName] lies outside the core"
    incr problems
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "macro [$inst getName] is off the manufacturing grid"
    incr problems
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && \
        [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      puts "macro [$inst getName] overlaps [$other getName]"
      incr problems
    }
  }
}
if {$problems > 0} {
  error "detailed placement: $problems problems"
}

write_db $::env(OUT_ODB)

# Report timing at the slow corner, one path group per clock
estimate_parasitics -placement
set handle [open $reports/place_timing.rpt w]
foreach group [lsort [sta::path_group_names]] {
  set paths [find_timing_paths -path_group [list $group] -path_delay max -corner slow \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_group [list $group] -path_delay max -corner slow]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  set line [format "%-20s WNS %s  TNS %.3f  failing endpoints %d" $group $wns $total [llength $paths]]
  puts $line
  puts $handle $line
}
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/place_paths.rpt
close $handle
report_design_area

# Estimate congestion by global routing, with Metal2 and Metal3 kept clear for pin access
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set start [clock seconds]
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
puts "Global route estimate took [expr {[clock seconds] - $start}] s"
