# Core repair after the ECO's last detailed route
#
# The ECO repairs on the first route's extraction and then routes every net again, so the nets
# that its route lengthens are never repaired: in run full-2 that left one slow-corner hold
# endpoint (g_bank[0].u_bank.write_data_q[40] to the SRAM pin A_DIN[40]) and two pins over their
# capacitance limit, and each antenna round broke a few nets anew. This stage reads the ECO's
# routed database and its extraction from a session of its own, repairs capacitance, slew and hold
# on that extraction, and routes only the nets of new, resized or moved cells, keeping every other
# net's detailed wires (the router takes back the wires that it wrote itself: run inc-1).

set_thread_count $::env(THREADS)
fconfigure stdout -buffering line

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] slack.tcl]
source [file join [file dirname [info script]] extract.tcl]
read_db $::env(IN_ODB)
read_views
set ::clock_tree_built 1
read_modes $::env(SDC) $::env(SHIFT_SDC)

set block [ord::get_db_block]
set reports $::env(REPORTS)
set stage $::env(STAGE)
file mkdir $reports
set_kit_wire_rc $scenes
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0

# Placement estimates under the extracted wires, as in the ECO, so that the nets that the repair
# adds are timed on estimates and every other net on its extracted wires
# The extraction comes from a session of its own, since extracting here would leave wires that
# the router cannot read.
estimate_parasitics -placement
read_extraction $::env(SPEF_PREFIX)
foreach scene $scenes {
  foreach kind {max min} {
    puts "$stage: before repair [slack_summary $scene $kind]"
  }
}
check_antennas -report_file $reports/${stage}_antennas_before.rpt
puts "$stage: before repair [ant::antenna_violation_count] antenna violations"

# Count what is left to repair: negative hold slack, capacitance and antennas
# A pass with nothing left writes the database as it read it.
set misses [ant::antenna_violation_count]
foreach scene $scenes {
  incr misses [llength [find_timing_paths -path_delay min -corner $scene -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
}
set_mode func
incr misses [sta::max_capacitance_violation_count]
if {$misses == 0} {
  puts "$stage: nothing to repair"
  write_db $::env(OUT_ODB)
  exit 0
}

# Note each cell's master and location, to find what the repair adds, resizes or moves
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# Buffer each SRAM output whose load lies far from the pin, with the buffer straight across the
# channel from the pin, on the load's row
# repair_design leaves these nets alone: in run post-route-1, g_bank[1].u_bank.u_sram.u_macro/
# A_DOUT[46], 238 um from its capture register, stayed at 66.09 fF against its limit of 64.
proc buffer_far_macro_outputs {block distance_um cell stage} {
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
      set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
      set far {}
      set worst 0
      foreach load [$net getITerms] {
        if {$load eq $iterm} {
          continue
        }
        set box [$load getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set d [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$d > $worst} {
          set worst $d
          set far [list $x $y]
        }
      }
      if {$worst <= $distance_um * $dbu} {
        continue
      }
      set location [list [expr {double($x0) / $dbu}] [expr {double([lindex $far 1]) / $dbu}]]
      insert_buffer -buffer_cell $cell -net [$net getName] -location $location \
        -buffer_name ${stage}_sram_out_buf_$count -net_name ${stage}_sram_out_net_$count
      incr count
    }
  }
  puts "$stage: $count SRAM outputs with a load over $distance_um um away buffered"
}
buffer_far_macro_outputs $block 150 sg13g2_buf_4 $stage

# Repair capacitance and slew with a margin for the nets that are routed again, then hold with the
# ECO's margin; setup keeps its slack, since hold repair accepts no setup loss
set start [clock seconds]
set_mode func
repair_design -slew_margin 10 -cap_margin 10

# Buffer at its driver each net that repair_design leaves over its capacitance limit
# In run cts-10 both passes left u_queue.u_events.rx_cell_q[1]/Q at its 300 fF limit with no cell
# added, and sign-off read 302.2 fF. Only drivers with setup slack to spare get the buffer.
proc buffer_capacitance_violators {stage cell setup_floor} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  set count 0
  foreach name [lsort -unique $pins] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      puts "$stage: capacitance violator $name left alone, not a cell pin"
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < $setup_floor} {
      puts "$stage: capacitance violator $name left alone, setup slack $setup ns"
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[catch {insert_buffer -buffer_cell $cell -net $net \
                  -buffer_name ${stage}_cap_buffer_$count -net_name ${stage}_cap_net_$count} message]} {
      puts "$stage: capacitance violator $name left alone, $message"
      continue
    }
    puts "$stage: $cell after $name, setup slack $setup ns"
    incr count
  }
  return $count
}
puts "$stage: [buffer_capacitance_violators $stage sg13g2_buf_4 2.0] nets over their capacitance limit buffered"
puts "$stage: [protect_port_paths 1] nets between ports kept free of hold delay"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Give each endpoint that hold repair left within its margin a delay cell of its own before the pin
# repair_timing adds nothing on a net whose driver also loads a scan input and another FIFO row: in
# run clean-10, g_rx[1].u_fifo.g_row[1].row_q[3]/D stayed 0.083 ns short at the fast corner after
# both passes. Only endpoints with setup slack to spare at every corner get the cell.
proc delay_hold_endpoints {scenes stage cell margin setup_floor} {
  set pins [dict create]
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay min -corner $scene -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port] || [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      dict set pins [get_full_name $pin] 1
    }
  }
  set count 0
  foreach name [dict keys $pins] {
    set setup [get_property [get_pins $name] slack_max]
    if {$setup < $setup_floor} {
      puts "$stage: hold endpoint $name left alone, setup slack $setup ns"
      continue
    }
    set net [get_full_name [get_nets -of_objects [get_pins $name]]]
    if {[catch {insert_buffer -buffer_cell $cell -net $net -load_pins [list $name] \
                  -buffer_name ${stage}_hold_delay_$count -net_name ${stage}_hold_delay_net_$count} message]} {
      puts "$stage: hold endpoint $name left alone, $message"
      continue
    }
    puts "$stage: $cell before $name, setup slack $setup ns"
    incr count
  }
  return $count
}
puts "$stage: [delay_hold_endpoints $scenes $stage sg13g2_dlygate4sd3_1 $::env(HOLD_MARGIN) 2.0] hold endpoints given a delay cell"
protect_port_paths 0
puts "$stage: repair took [expr {[clock seconds] - $start}] s"

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
if {[catch {detailed_placement -max_displacement {200 100}} message]} {
  error "$stage: legalizing the new cells alone failed ($message)"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Drop the wires of every net on a new, resized or moved cell; keep all others
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  }
}
set dropped [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $dropped [$net getName]]} {
      dict set dropped [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
set new_cells [llength [lmap inst $changed {expr {[info exists before([$inst getName])] ? [continue] : 1}}]]
puts "$stage: $new_cells new cells, [llength $changed] new, resized or moved, wires of [dict size $dropped] nets dropped"

# Route the dropped nets, globally and then in detail, with every other wire kept
set start [clock seconds]
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
detailed_route -output_drc $reports/${stage}_drc.rpt -save_guide_updates -verbose 1
puts "$stage: routing took [expr {[clock seconds] - $start}] s, [drt::detailed_route_num_drvs] violations"

# Antenna rounds on what that route left, moving only the diodes
check_antennas -report_file $reports/${stage}_antennas_routed.rpt
set round 0
while {[ant::antenna_violation_count] > 0 && $round < 3} {
  incr round
  puts "$stage: antenna round $round on [ant::antenna_violation_count] nets"
  set start [clock seconds]
  set locked [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  global_connect
  detailed_route -output_drc $reports/${stage}_drc.rpt -save_guide_updates -verbose 1
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_antennas -report_file $reports/${stage}_antennas_round$round.rpt
  puts "$stage: antenna round $round took [expr {[clock seconds] - $start}] s, [ant::antenna_violation_count] nets left"
}

puts "$stage: [drt::detailed_route_num_drvs] violations left"
check_antennas -report_file $reports/${stage}_antennas.rpt
puts "$stage: [ant::antenna_violation_count] antenna violations"
check_placement -verbose -report_file_name $reports/${stage}_check_placement.rpt
report_design_area

# Slack on the new wires is reported by the next stage, from an extraction in a session of its own
write_db $::env(OUT_ODB)
