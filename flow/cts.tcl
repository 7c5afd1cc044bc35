# Core clock tree

set_thread_count 8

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

# Free scan_en, so that hold repair also covers the scan shift paths
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set reports [file join [file dirname $::env(OUT_ODB)] reports]
file mkdir $reports

# Set wire parasitics from the kit's layer fit
set kit_config [open $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/config.tcl]
foreach line [split [read $kit_config] \n] {
  if {[regexp {^dict set ::env\(LAYERS_RC\) "\*" (\S+) (res|cap) (\S+)} $line -> layer kind value]} {
    set layer_rc($layer,$kind) $value
  }
}
close $kit_config
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_layer_rc -layer $layer -resistance $layer_rc($layer,res) -capacitance $layer_rc($layer,cap)
}
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Keep repair away from the clock gates and the bus holder
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Take the SRAM clock pins off the register tree
# The SRAMs get a tree of their own after the register tree is built, so that their clock pins
# can be made to lead the registers at their pins instead of being balanced with them.
set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm A_CLK]
    if {[[$clock_pin getNet] getName] ne "core_clk"} {
      error "cts: [$inst getName]/A_CLK is not on core_clk"
    }
    $clock_pin disconnect
    lappend srams $inst
  }
}
puts "cts: [llength $srams] SRAM clock pins taken off core_clk"

# Build the register trees of core_clk, line_clk and spi_sclk
# The kit's fanout limit of 8 binds the tree too, so clusters hold at most 8 sinks and every
# branch point gets a buffer (without one, a root drove 16 branches). Buffers stand 500 um apart
# on the trunks, since the buffers rather than the wire set the insertion here. Clusters may
# span 300 um, because the port registers stand one behind each pin, about 90 um apart, and left
# unclustered at the default 50 um they were hung on distant branches with long wires.
# The tree's nets keep the default rule, because repair after the tree can stop with ODB-0445
# on a non-default rule. Dummy loads are left out because the tree builder finds no layout for
# its dummy cell in this kit (CTS-0118).
set tree_options {-buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 300
  -distance_between_buffers 500 -branching_point_buffers_distance 50 -apply_ndr none
  -dont_use_dummy_load}
set start [clock seconds]
clock_tree_synthesis {*}$tree_options
repair_clock_nets
puts "cts: register trees took [expr {[clock seconds] - $start}] s"

# Build the SRAM tree by hand
# The tree builder stops on twelve sinks spread over the core (CTS-0065), so the SRAMs get a trunk
# of buffers from the core_clk pin up the central street, with a chain along each SRAM's pin edge.
# No two buffers stand more than 500 um apart.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set spacing [expr {500 * $dbu}]
set core [$block getCoreArea]
set street_x [expr {([$core xMin] + [$core xMax]) / 2}]
set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set root_y [expr {[$core yMin] + 5 * $dbu}]

# Instances and nets get names of their own, because the written Verilog cannot give one name to both
proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] sram_clock_buffer_$name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block sram_clock_net_$name]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Find where each SRAM's branch leaves the trunk, 15 um outside its pin edge
set branch_ys {}
foreach inst $srams {
  set pin_box [[$inst findITerm A_CLK] getBBox]
  set box [$inst getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
    set branch_y [expr {[$box yMin] - 15 * $dbu}]
  } else {
    set branch_y [expr {[$box yMax] + 15 * $dbu}]
  }
  set branch($inst) [list $pin_x $branch_y]
  lappend branch_ys $branch_y
}
set branch_ys [lsort -integer -unique $branch_ys]

# Place the trunk
set trunk_net [add_clock_buffer root sg13g2_buf_16 $root_x $root_y [$block findNet core_clk]]
set y $root_y
set index 0
foreach target $branch_ys {
  set steps [expr {max(1, int(ceil(double($target - $y) / $spacing)))}]
  set from $y
  for {set step 1} {$step <= $steps} {incr step} {
    set y [expr {$from + ($target - $from) * $step / $steps}]
    set trunk_net [add_clock_buffer trunk_$index sg13g2_buf_16 $street_x $y $trunk_net]
    incr index
  }
  set tap($target) $trunk_net
}

# Place a chain from the trunk to each SRAM clock pin
foreach inst $srams {
  lassign $branch($inst) pin_x branch_y
  set tag [string map {[ _ ] _ . _ \\ {}} [$inst getName]]
  set steps [expr {max(1, int(ceil(abs(double($pin_x - $street_x)) / $spacing)))}]
  set net $tap($branch_y)
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$street_x + ($pin_x - $street_x) * $step / $steps}]
    set net [add_clock_buffer ${tag}_$step sg13g2_buf_8 $x $branch_y $net]
  }
  [$inst findITerm A_CLK] connect $net
}
puts "cts: SRAM tree of $index trunk buffers"
global_connect

# Legalize the tree
detailed_placement

# Propagate the clocks through the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Delay cells from the slowest, for the steps that set a clock's arrival
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}

# Return the latest arrival of the rising clock edge at a pin in ns
proc arrival {pin} {
  sta::find_timing_cmd 0
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {[$path arrival] * 1e9}]
}

# Return the mean arrival in ns over the clock pins of a clock's flip-flops and latches
proc register_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
    if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set total [expr {$total + [arrival $pin]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Delay the register trees of core_clk at their root
# Every crossing of core_clk is bounded without clock latency and core_clk has no port budget, so
# the register trees can start about 0.8 ns late, which lets the SRAM tree lead the pin registers
# of every SRAM by 1 ns. A buffer beside the pin drives the trees' roots, and delay cells go in
# front of it until the registers' mean arrival has moved by the target.
set root_target 0.8
set root_base [register_mean core_clk]
set root_loads {}
foreach pin [get_pins -of_objects [get_nets core_clk] -filter "direction == input"] {
  if {[get_full_name $pin] ne "sram_clock_buffer_root/A"} {
    lappend root_loads [get_full_name $pin]
  }
}
set root_location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu) + 10}]]
insert_buffer -buffer_cell sg13g2_buf_16 -net core_clk -load_pins $root_loads -location $root_location \
  -buffer_name core_clock_root_buffer -net_name core_clock_root_net
set root_cells 1
set root_load [get_pins -of_objects [get_cells core_clock_root_buffer*] -filter "direction == input"]
estimate_parasitics -placement
set root_delay [expr {[register_mean core_clk] - $root_base}]
while {$root_delay < $root_target - 0.05 && $root_cells < 8} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net core_clk -load_pins [list [get_full_name $root_load]] \
    -location $root_location -buffer_name core_clock_delay_buffer -net_name core_clock_delay_net
  foreach iterm [[$block findNet [get_full_name [get_nets -of_objects $root_load]]] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  foreach cell $delay_cells {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set root_delay [expr {[register_mean core_clk] - $root_base}]
    if {$root_delay <= $root_target + 0.05} {
      break
    }
  }
  set root_load [get_pins [$inst getName]/A]
  incr root_cells
}
puts [format "cts: core_clk register trees delayed by %.3f ns at the root (%d cells), mean arrival %.3f" \
  $root_delay $root_cells [expr {$root_base + $root_delay}]]

# Return the clock pins of the registers that launch into or capture from an SRAM
proc sram_registers {sram} {
  set inputs [get_pins -of_objects $sram -filter "direction == input"]
  set outputs [get_pins -of_objects $sram -filter "direction == output"]
  set clock_pins {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "CLK" && [string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend clock_pins $pin
    }
  }
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
      lappend clock_pins [get_pins -of_objects $cell -filter "name == CLK"]
    }
  }
  return [lsort -unique $clock_pins]
}

# Return the mean, least and greatest arrival over pins
proc arrival_spread {pins} {
  set total 0.0
  set least 1e9
  set greatest -1e9
  foreach pin $pins {
    set value [arrival $pin]
    set total [expr {$total + $value}]
    set least [expr {min($least, $value)}]
    set greatest [expr {max($greatest, $value)}]
  }
  return [list [expr {$total / [llength $pins]}] $least $greatest]
}

# Make every SRAM clock pin lead its pin registers by about 1 ns
# A register at the pins gives less than the 1.05 ns of hold that the SRAM inputs need, so the
# SRAM's own clock is delayed only as far as that lead allows. A buffer drives the clock pin, and
# each further step puts the slowest delay cell that keeps the lead at or above the target in
# front of the last cell added.
set lead_target 1.0
set lead_report [open $reports/cts_sram_lead.rpt w]
puts $lead_report [format "%-40s %8s %8s %8s %8s %8s %6s" SRAM clock mean least greatest lead cells]
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $sram]
  set clock_pin [get_pins -of_objects $sram -filter "name == A_CLK"]
  lassign [arrival_spread [sram_registers $sram]] mean least greatest
  set tag [string map {[ _ ] _ . _} $name]
  set load $clock_pin
  set added 0
  while {$mean - [arrival $clock_pin] > $lead_target + 0.05 && $added < 12} {
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects $load]] \
      -load_pins [list [get_full_name $load]] -buffer_name sram_clock_trim_buffer_$tag -net_name sram_clock_trim_net_$tag
    set net [$block findNet [get_full_name [get_nets -of_objects $load]]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$added > 0} {
      foreach cell $delay_cells {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        if {$mean - [arrival $clock_pin] >= $lead_target - 0.05} {
          break
        }
      }
    }
    estimate_parasitics -placement
    set load [get_pins [$inst getName]/A]
    incr added
  }
  set line [format "%-40s %8.3f %8.3f %8.3f %8.3f %8.3f %6d" $name [arrival $clock_pin] $mean $least $greatest \
    [expr {$mean - [arrival $clock_pin]}] $added]
  puts "cts: $line"
  puts $lead_report $line
}
close $lead_report
global_connect
detailed_placement
estimate_parasitics -placement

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

# Report the trees before repair
foreach corner {slow fast} {
  foreach kind {max min} {
    puts "cts: before repair [slack_summary $corner $kind]"
  }
}

# Repair setup, then hold at both corners
# Setup is repaired with a margin because it reads worse at global route than after the tree.
set start [clock seconds]
repair_timing -setup -setup_margin 0.2 -repair_tns 100
puts "cts: setup repair took [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -hold -hold_margin 0.05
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
foreach corner {slow fast} {
  foreach kind {max min} {
    set line [slack_summary $corner $kind]
    puts "cts: $line"
    puts $handle $line
  }
}
close $handle
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/cts_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/cts_hold_paths.rpt

# Report skew and insertion per clock
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt
set handle [open $reports/cts_insertion.rpt w]
foreach clock {core_clk line_clk spi_sclk} {
  set pins [get_pins [all_registers -clock $clock -clock_pins]]
  lassign [arrival_spread $pins] mean least greatest
  set line [format "%-10s registers %5d  insertion mean %.3f  least %.3f  greatest %.3f" $clock [llength $pins] $mean $least $greatest]
  puts "cts: $line"
  puts $handle $line
}

# Report the line-clock port registers against the mean of all line_clk registers
set line_pins [get_pins [all_registers -clock line_clk -clock_pins]]
lassign [arrival_spread $line_pins] line_mean
set port_pins {}
foreach pin [get_fanout -from [get_ports rx_*] -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
    lappend port_pins [get_pins -of_objects $cell -filter "name == CLK"]
  }
}
foreach pin [get_fanin -to [get_ports tx_*] -startpoints_only -flat] {
  if {[get_property $pin lib_pin_name] eq "CLK"} {
    lappend port_pins $pin
  }
}
set port_pins [lsort -unique [lmap pin $port_pins {expr {[lsearch -exact $line_pins $pin] >= 0 ? $pin : [continue]}}]]
lassign [arrival_spread $port_pins] port_mean port_least port_greatest
set line [format "line_clk port registers %d: %.3f to %.3f ns against a mean of %.3f over all line_clk registers, so %.3f to %.3f from the mean" \
  [llength $port_pins] $port_least $port_greatest $line_mean [expr {$port_least - $line_mean}] [expr {$port_greatest - $line_mean}]]
puts "cts: $line"
puts $handle $line

# List the latest line_clk registers
set late [lsort -real -decreasing -index 0 [lmap pin $line_pins {list [arrival $pin] [get_full_name $pin]}]]
foreach entry [lrange $late 0 19] {
  puts $handle [format "%.3f %s" {*}$entry]
}
close $handle
report_design_area
