# Slack summary

# Return the worst slack, total negative slack in ns and failing endpoints at a corner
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

# Keep hold delay off the paths that run from an input port to an output port
# Hold repair put two delay cells (1.26 ns) on spi_cs_n ahead of the inverter that makes
# spi_miso_en, because the same net feeds the SPI frame registers; the chip then missed that
# output's setup by 0.151 ns (run so-chip-2). The plan puts hold delay only on the branches to the
# registers. Every net on a combinational path between two ports is made dont-touch while hold is
# repaired, so that the repair has to delay the register branches after the fork. Call with 1
# before the repair and 0 after it; returns the number of nets. Loads of those nets that lie off
# the paths get a buffer of their own, so that their hold can still be repaired.
proc protect_port_paths {on} {
  # Cells in the fan-out of a data input that are also in the fan-in of an output; clock inputs
  # are left out, since their fan-out runs through every register
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set forward [dict create]
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in $clock_ports} {
      continue
    }
    foreach cell [get_fanout -from $port -flat -only_cells] {
      dict set forward [get_full_name $cell] 1
    }
  }
  foreach cell [all_registers -cells] {
    dict unset forward [get_full_name $cell]
  }
  set nets [dict create]
  set path_cells [dict create]
  foreach cell [get_fanin -to [get_ports -filter "direction == output"] -flat -only_cells] {
    set name [get_full_name $cell]
    if {$name eq {} || ![dict exists $forward $name] || [string match RM_IHPSG13_* [get_property $cell ref_name]]} {
      continue
    }
    dict set path_cells $name 1
    foreach pin [get_pins -of_objects $cell] {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] > 0} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  foreach name [dict keys $nets] {
    if {$on} {
      # Loads off the port path move to a buffer of their own first, so that hold repair can
      # still delay them
      set off_path {}
      foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $path_cells $cell] && ![string match port_path_split_buffer* $cell]} {
          lappend off_path [get_full_name $pin]
        }
      }
      if {[llength $off_path] > 0} {
        insert_buffer -buffer_cell sg13g2_buf_1 -net $name -load_pins $off_path \
          -buffer_name port_path_split_buffer -net_name port_path_split_net
      }
      set_dont_touch [get_nets $name]
    } else {
      unset_dont_touch [get_nets $name]
    }
  }
  return [dict size $nets]
}
