# Core clock tree, second session: core_clk and the SRAM tree (after flow/cts_line.tcl)

set_thread_count 8

# Read the design at the slow corner
# The tree builder stops in its buffer characterization when several timing scenes are defined,
# so the trees are built at the slow corner alone and repaired in a session of their own.
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] clocks.tcl]
read_db $::env(IN_ODB)
read_liberty $stdcell_lib(slow)
foreach lib $sram_libs(slow) {
  read_liberty $lib
}

set block [ord::get_db_block]
set reports [file join [file dirname $::env(OUT_ODB)] reports]
file mkdir $reports

# Set wire parasitics from the kit's layer fit
set_kit_wire_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Keep repair away from the clock gates and the bus holder
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

read_sdc $::env(SDC)
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]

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

# Tree builder settings
# The kit's fanout limit of 8 binds the tree too, so clusters hold at most 8 sinks and every
# branch point gets a buffer (without one, a root drove 16 branches). Buffers stand 500 um apart
# on the trunks, since the buffers rather than the wire set the insertion here. Clusters may
# span 150 um, so that the port registers, which stand one behind each pin about 90 um apart,
# pair up instead of hanging alone on distant branches (as at the default 50 um). At 300 um the
# routed leaves of gated trees reached 384 ps of slew at the typical corner, against 150 allowed.
# The tree's nets keep the default rule, because repair after the tree can stop with ODB-0445
# on a non-default rule. Dummy loads are left out because the tree builder finds no layout for
# its dummy cell in this kit (CTS-0118).
set tree_options {-buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 150
  -distance_between_buffers 500 -branching_point_buffers_distance 50 -apply_ndr none
  -dont_use_dummy_load}

# Build core_clk's register trees, with line_clk and spi_sclk, whose trees the first session
# built, taken out of the constraints so that the tree builder does not find them again
delete_clock [get_clocks {line_clk spi_sclk}]
set start [clock seconds]
clock_tree_synthesis {*}$tree_options
puts "cts: [pull_gate_roots] gated tree roots moved to their clock gates"
read_sdc $::env(SDC)
repair_clock_nets
puts "cts: core_clk register trees took [expr {[clock seconds] - $start}] s"

# The line trunk's segments, for balancing once every tree is timed
source [file join [file dirname [info script]] line_trunk.tcl]
source $::env(LINE_SINKS)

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
estimate_parasitics -placement

# Delay cells from the slowest, for the steps that set a clock's arrival
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}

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

# Bring the early line-clock segments up to the mean of all line_clk registers
puts "cts: [line_trunk_balance register_mean] line-clock delay cells"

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

# Make every SRAM clock pin lead its pin registers by about 1 ns
# A register at the pins gives less than the 1.05 ns of hold that the SRAM inputs need, so the
# SRAM's own clock is delayed only as far as that lead allows. A buffer drives each clock pin, and
# each pass puts in front of the last cell the slowest delay cell that keeps the lead at or above
# the target. Every SRAM takes one cell a pass, and one timing update serves all twelve, since a
# full update for each trial cell made this step take most of an hour.
set lead_target 1.0
array set cell_delay {sg13g2_dlygate4sd3_1 0.40 sg13g2_dlygate4sd2_1 0.25 sg13g2_dlygate4sd1_1 0.15 sg13g2_buf_2 0.08}
set trim {}
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $sram]
  set clock_pin [get_pins -of_objects $sram -filter "name == A_CLK"]
  lassign [arrival_spread [sram_registers $sram]] mean least greatest
  dict set trim $name [dict create pin $clock_pin load $clock_pin mean $mean least $least greatest $greatest \
    added 0 last {} lead [expr {$mean - [arrival $clock_pin]}]]
}

# Return the instance that drives the net on a pin
proc pin_driver {pin} {
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "cts: no driver on [get_full_name $pin]"
}

for {set pass 0} {$pass < 12} {incr pass} {
  set changed 0
  dict for {name entry} $trim {
    set excess [expr {[dict get $entry lead] - $lead_target}]
    if {$excess < 0.05} {
      continue
    }
    set cell sg13g2_buf_8
    if {[dict get $entry added] > 0} {
      set cell {}
      foreach candidate {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
        if {$cell_delay($candidate) <= $excess + 0.05} {
          set cell $candidate
          break
        }
      }
      if {$cell eq {}} {
        continue
      }
    }
    set tag [string map {[ _ ] _ . _} $name]
    set load [dict get $entry load]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects $load]] \
      -load_pins [list [get_full_name $load]] -buffer_name sram_clock_trim_buffer_$tag -net_name sram_clock_trim_net_$tag
    set inst [pin_driver $load]
    if {$cell ne "sg13g2_buf_8"} {
      $inst swapMaster [[ord::get_db] findMaster $cell]
    }
    dict set trim $name load [get_pins [$inst getName]/A]
    dict set trim $name added [expr {[dict get $entry added] + 1}]
    dict set trim $name last $cell
    incr changed
  }
  if {$changed == 0} {
    break
  }

  # Time all SRAMs once and learn each delay cell's delay from the change in lead
  estimate_parasitics -placement
  dict for {name entry} $trim {
    set lead [expr {[dict get $entry mean] - [arrival [dict get $entry pin]]}]
    set cell [dict get $entry last]
    if {$cell ne {} && $cell ne "sg13g2_buf_8"} {
      set cell_delay($cell) [expr {max(0.02, [dict get $entry lead] - $lead)}]
    }
    dict set trim $name lead $lead
    dict set trim $name last {}
  }
  puts "cts: SRAM trim pass $pass added $changed cells"
}

set lead_report [open $reports/cts_sram_lead.rpt w]
puts $lead_report [format "%-40s %8s %8s %8s %8s %8s %6s" SRAM clock mean least greatest lead cells]
dict for {name entry} $trim {
  set line [format "%-40s %8.3f %8.3f %8.3f %8.3f %8.3f %6d" $name [arrival [dict get $entry pin]] \
    [dict get $entry mean] [dict get $entry least] [dict get $entry greatest] [dict get $entry lead] [dict get $entry added]]
  puts "cts: $line"
  puts $lead_report $line
}
close $lead_report
global_connect
detailed_placement
estimate_parasitics -placement

write_db $::env(OUT_ODB)
