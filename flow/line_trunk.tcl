# Line-clock trunk
#
# The plan brings line_clk in at the middle of the south edge and carries it up the central street
# to the spine and out to the four bands, where the port units stand. The tree builder alone made
# one H-tree over all line_clk sinks from the south pin; its branches reached the north and west
# ports through long leaves, so the port registers saw up to 3.74 ns of insertion and 0.88 ns of
# skew against the mean (run final-2). Here the trunk is placed by hand: a chain of large buffers
# from the pin up the central street to a hub at the core's centre, one chain from the hub to each
# band, and one chain along the band to the centre of each of its segments. Every segment's sinks
# hang on the last buffer of their chain, and the tree builder then builds a small tree under each
# segment driver. No two trunk buffers stand more than line_trunk_spacing apart.
#
# line_trunk_sort sorts the line_clk sinks, line_trunk_build places the trunk and returns the roots
# for the tree builder, line_trunk_write keeps the segments' sinks in a file for
# line_trunk_balance, which runs after every tree is built. Expects $block, $dbu and $core.

set line_trunk_spacing [expr {400 * $dbu}]
# A sink within this distance of an edge belongs to that edge's band, else to the spine
set line_trunk_band_depth [expr {600 * $dbu}]
# Each band is cut into this many segments along its length, the spine into two halves
set line_trunk_segments 3

set line_trunk_count 0
proc line_trunk_buffer {master x y input} {
  global line_trunk_count
  set block [ord::get_db_block]
  set name line_clock_buffer_$line_trunk_count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block line_clock_net_$line_trunk_count]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  incr line_trunk_count
  return $output
}

# Place buffers along a Manhattan path of points, the last one at the path's end; returns the
# output net of the last buffer
proc line_trunk_chain {input points} {
  global line_trunk_spacing
  set net $input
  lassign [lindex $points 0] x0 y0
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil(double($length) / $line_trunk_spacing)))}]
    if {$length == 0} {
      continue
    }
    for {set step 1} {$step <= $steps} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
      set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
      set net [line_trunk_buffer sg13g2_buf_16 $x $y $net]
    }
    set x0 $x1
    set y0 $y1
  }
  return $net
}

# Sort the line_clk sinks into bands and segments
proc line_trunk_sort {} {
  uplevel #0 {
    set line_net [$block findNet line_clk]
    set line_box [[lindex [[$block findBTerm line_clk] getBPins] 0] getBBox]
    set line_pin_x [expr {([$line_box xMin] + [$line_box xMax]) / 2}]
    set core_x0 [$core xMin]
    set core_y0 [$core yMin]
    set core_x1 [$core xMax]
    set core_y1 [$core yMax]
    # The trunk runs 20 um east of the centre line, beside the SRAM clock trunk
    set hub_x [expr {($core_x0 + $core_x1) / 2 + 20 * $dbu}]
    set hub_y [expr {($core_y0 + $core_y1) / 2}]

    # Sort the sinks into bands and segments
    set groups [dict create]
    foreach iterm [$line_net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set distances [list [list south [expr {$y - $core_y0}]] [list north [expr {$core_y1 - $y}]] \
        [list west [expr {$x - $core_x0}]] [list east [expr {$core_x1 - $x}]]]
      lassign [lindex [lsort -integer -index 1 $distances] 0] band distance
      if {$distance > $line_trunk_band_depth} {
        set band spine
        set segment [expr {$x < $hub_x ? 0 : 1}]
      } elseif {$band in {south north}} {
        set segment [expr {min($line_trunk_segments - 1, int(double($x - $core_x0) * $line_trunk_segments / ($core_x1 - $core_x0)))}]
      } else {
        set segment [expr {min($line_trunk_segments - 1, int(double($y - $core_y0) * $line_trunk_segments / ($core_y1 - $core_y0)))}]
      }
      dict lappend groups $band:$segment [list $iterm $x $y]
    }
  }
}

# Place the trunk and hang each segment's sinks on its driver
# Returns the segment nets and the nets of the clock gates among the sinks, for a run of the tree
# builder with these nets named as roots.
proc line_trunk_build {} {
  uplevel #0 {
    foreach {key sinks} $groups {
      foreach sink $sinks {
        [lindex $sink 0] disconnect
      }
    }
    # Main trunk from the pin up the street to the hub
    set hub_net [line_trunk_chain $line_net [list [list $line_pin_x [expr {$core_y0 + 5 * $dbu}]] \
      [list $hub_x [expr {$core_y0 + 5 * $dbu}]] [list $hub_x $hub_y]]]

    # A chain from the hub to each band's middle, and one from there to each segment's centre
    set line_trunk_nets {}
    set line_trunk_sinks [dict create]
    set line_trunk_report {}
    set band_nets [dict create]
    foreach key [lsort [dict keys $groups]] {
      lassign [split $key :] band segment
      set sinks [dict get $groups $key]
      # The band's middle, half a band deep inside its edge
      set half [expr {$line_trunk_band_depth / 2}]
      switch $band {
        south { set mid [list $hub_x [expr {$core_y0 + $half}]] }
        north { set mid [list $hub_x [expr {$core_y1 - $half}]] }
        west { set mid [list [expr {$core_x0 + $half}] $hub_y] }
        east { set mid [list [expr {$core_x1 - $half}] $hub_y] }
        spine { set mid [list $hub_x $hub_y] }
      }
      if {![dict exists $band_nets $band]} {
        set band_net [line_trunk_chain $hub_net [list [list $hub_x $hub_y] $mid]]
        if {$band_net eq $hub_net} {
          set band_net [line_trunk_buffer sg13g2_buf_16 {*}$mid $hub_net]
        }
        dict set band_nets $band $band_net
      }
      set band_net [dict get $band_nets $band]
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $sinks {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set centre_x [expr {$sum_x / [llength $sinks]}]
      set centre_y [expr {$sum_y / [llength $sinks]}]
      # Along the band first, then across it
      if {$band in {south north spine}} {
        set corner [list $centre_x [lindex $mid 1]]
      } else {
        set corner [list [lindex $mid 0] $centre_y]
      }
      set segment_net [line_trunk_chain $band_net [list $mid $corner [list $centre_x $centre_y]]]
      if {$segment_net eq $band_net} {
        set segment_net [line_trunk_buffer sg13g2_buf_16 $centre_x $centre_y $band_net]
      }
      set pins {}
      foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm connect $segment_net
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      dict set line_trunk_sinks [$segment_net getName] $pins
      lappend line_trunk_nets [$segment_net getName]
      lappend line_trunk_report [format "%-6s %d: %4d sinks, driver at %.0f %.0f um" $band $segment [llength $sinks] \
        [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
    }
    foreach line $line_trunk_report {
      puts "line_trunk: $line"
    }
    puts "line_trunk: $line_trunk_count trunk buffers, [llength $line_trunk_nets] segment nets"
    set line_trunk_gated {}
    dict for {key sinks} $groups {
      foreach sink $sinks {
        set inst [[lindex $sink 0] getInst]
        if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
          lappend line_trunk_gated [[[$inst findITerm GCLK] getNet] getName]
        }
      }
    }
  }
  global line_trunk_nets line_trunk_gated
  return [concat $line_trunk_nets $line_trunk_gated]
}

# Write the segments' sinks as a Tcl file that sets line_trunk_sinks
proc line_trunk_write {path} {
  global line_trunk_sinks
  set handle [open $path w]
  puts $handle "# Line-clock trunk segments and their sinks, written by flow/line_trunk.tcl"
  puts $handle [list set line_trunk_sinks $line_trunk_sinks]
  close $handle
}

# Balance the segments after the tree is built
# Segments with few sinks get shallow trees and reach their registers up to 0.85 ns before the
# mean of all line_clk registers, while the plan allows the port registers 0.6 ns about it. Each
# pass puts in front of the driver of every segment whose sinks arrive more than 0.1 ns before the
# mean of all segments' sinks the slowest delay cell that does not overshoot, and times once.
# Returns the cells added.
proc line_trunk_balance {mean_proc} {
  global line_trunk_sinks
  set cell_delay [dict create sg13g2_dlygate4sd3_1 0.40 sg13g2_dlygate4sd2_1 0.25 sg13g2_dlygate4sd1_1 0.15 sg13g2_buf_2 0.08]
  set block [ord::get_db_block]
  set added 0
  set front [dict create]
  dict for {net pins} $line_trunk_sinks {
    foreach iterm [[$block findNet $net] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set front $net [$iterm getInst]
      }
    }
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    estimate_parasitics -placement
    if {$pass == 0} {
      # The target is the mean over the segments' own sinks, taken once: the mean over all
      # line_clk registers also holds those behind clock gates, which come later than every
      # segment's direct sinks, and a target that moved with the added cells rose each pass.
      set all {}
      dict for {net pins} $line_trunk_sinks {
        lappend all {*}$pins
      }
      set target [lindex [arrival_spread [lmap name $all {sta::find_pin $name}]] 0]
      puts [format "line_trunk: mean of all line_clk registers %.3f ns, of the segments' sinks %.3f ns" \
        [$mean_proc line_clk] $target]
    }
    set changed 0
    dict for {net pins} $line_trunk_sinks {
      lassign [arrival_spread [lmap name $pins {sta::find_pin $name}]] mean least greatest
      set deficit [expr {$target - $mean}]
      if {$deficit < 0.1} {
        continue
      }
      set cell {}
      dict for {candidate delay} $cell_delay {
        if {$delay <= $deficit + 0.05} {
          set cell $candidate
          break
        }
      }
      if {$cell eq {}} {
        continue
      }
      set inst [dict get $front $net]
      set input [[$inst findITerm A] getNet]
      lassign [$inst getLocation] x y
      set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [$input getName] -load_pins [list "[$inst getName]/A"] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name line_clock_delay_buffer -net_name line_clock_delay_net
      foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set front $net [$iterm getInst]
          [$iterm getInst] swapMaster [[ord::get_db] findMaster $cell]
        }
      }
      incr changed
    }
    puts [format "line_trunk: balance pass %d, target %.3f ns, %d delay cells added" $pass $target $changed]
    incr added $changed
    if {$changed == 0} {
      break
    }
  }
  # A register that the tree builder hung on a short branch of its own can still come early: one
  # FIFO row register behind a cloned clock gate reached 0.63 ns before the mean. Each register
  # more than 0.25 ns before the target gets a delay cell in front of its clock pin.
  estimate_parasitics -placement
  set leaves 0
  foreach pin [get_pins [all_registers -clock line_clk -clock_pins]] {
    set deficit [expr {$target - [arrival $pin]}]
    if {$deficit < 0.25} {
      continue
    }
    set cell {}
    dict for {candidate delay} $cell_delay {
      if {$delay <= $deficit} {
        set cell $candidate
        break
      }
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list [get_full_name $pin]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name line_clock_leaf_delay_buffer -net_name line_clock_leaf_delay_net
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        [$driver getInst] swapMaster [[ord::get_db] findMaster $cell]
      }
    }
    puts [format "line_trunk: %s %.3f ns before the target, %s added" [get_full_name $pin] $deficit $cell]
    incr leaves
    incr added
  }
  estimate_parasitics -placement
  dict for {net pins} $line_trunk_sinks {
    lassign [arrival_spread [lmap name $pins {sta::find_pin $name}]] mean least greatest
    puts [format "line_trunk: %-20s %4d sinks, arrival mean %.3f least %.3f greatest %.3f" $net [llength $pins] $mean $least $greatest]
  }
  return $added
}
