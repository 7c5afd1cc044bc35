# Clock arrival and slew

# Return the latest arrival of the rising clock edge at a pin in ns
proc arrival {pin} {
  sta::find_timing_cmd 0
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {[$path arrival] * 1e9}]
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

# Buffer the clock leaves whose registers see more slew than the limit in ns
# The tree builder hangs small gated groups on buffers in the central street, up to 900 um from
# their registers, and its drivers are already the largest buffer, so repair_design (which leaves
# clock nets alone) cannot help. The registers of each such leaf are grouped within the radius in
# um, and each group gets a buffer at its centre. Returns the number of buffers added.
proc buffer_clock_leaves {limit radius tag} {
  set nets [dict create]
  set over 0
  foreach pin [get_pins [all_registers -clock_pins]] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $limit} {
      incr over
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set added 0
  foreach name [dict keys $nets] {
    set sinks {}
    foreach load [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      lappend sinks [list [get_full_name $load] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set sinks [lsort -real -index 1 $sinks]
    while {[llength $sinks] > 0} {
      lassign [lindex $sinks 0] seed seed_x seed_y
      set group {}
      set rest {}
      foreach sink $sinks {
        lassign $sink pin x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $radius} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set sinks $rest
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      insert_buffer -buffer_cell sg13g2_buf_8 -net $name -load_pins [lmap sink $group {lindex $sink 0}] \
        -location $centre -buffer_name clock_leaf_buffer -net_name clock_leaf_net
      incr added
    }
  }
  puts "$tag: $over clock pins over [format %.3f $limit] ns of slew on [dict size $nets] nets, $added leaf buffers added"
  return $added
}

# Upsize the clock buffers that drive register clock pins with more slew than the limit in ns
# repair_design leaves clock nets alone, so the drivers of slow leaves are swapped one size up.
# Returns the number of drivers swapped, and names the drivers that cannot be upsized.
proc upsize_clock_drivers {limit tag} {
  array set larger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set drivers [dict create]
  set over 0
  foreach pin [get_pins [all_registers -clock_pins]] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} {
      continue
    }
    incr over
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  set swapped 0
  set fixed {}
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {[info exists larger($master)]} {
      $inst swapMaster [[ord::get_db] findMaster $larger($master)]
      incr swapped
    } else {
      lappend fixed "$name ($master)"
    }
  }
  puts "$tag: $over clock pins over [format %.3f $limit] ns of slew, $swapped drivers upsized"
  if {[llength $fixed] > 0} {
    puts "$tag: [llength $fixed] drivers cannot be upsized: [lrange $fixed 0 9]"
  }
  return $swapped
}

# Report each clock's insertion over its registers, and the line-clock port registers against the
# mean of all line_clk registers, to the log with a tag and to a report file
proc report_insertion {tag file} {
  set handle [open $file w]
  foreach clock {core_clk line_clk spi_sclk} {
    set pins [get_pins [all_registers -clock $clock -clock_pins]]
    lassign [arrival_spread $pins] mean least greatest
    set line [format "%-10s registers %5d  insertion mean %.3f  least %.3f  greatest %.3f" $clock [llength $pins] $mean $least $greatest]
    puts "$tag: $line"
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
  puts "$tag: $line"
  puts $handle $line

  # List the latest line_clk registers
  set late [lsort -real -decreasing -index 0 [lmap pin $line_pins {list [arrival $pin] [get_full_name $pin]}]]
  foreach entry [lrange $late 0 19] {
    puts $handle [format "%.3f %s" {*}$entry]
  }
  close $handle
}

# Move each gated tree's first buffers next to their clock gate
# The tree builder puts a gated tree's root buffer in the middle of its registers, and where the
# gate stands elsewhere the weak sg13g2_slgcp_1 drives the whole way. In run trunk-1,
# g_output[1].u_output_gate drove 634 um and 471 fF with 2.97 ns of slew, so its registers were
# clocked 3.3 ns after the registers feeding them and made 80 of the 94 hold misses at the slow
# corner. A buffer then drives that distance instead.
proc pull_gate_roots {} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst || ![string match sg13g2_buf_* [[$load getMaster] getName]]} {
        continue
      }
      lassign [$load getLocation] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance > 50 * $dbu} {
        puts [format "cts: %s moved %.0f um to its clock gate" [$load getName] [expr {$distance / double($dbu)}]]
        $load setLocation $x $y
        incr moved
      }
    }
  }
  return $moved
}
