# Core floorplan

set_thread_count 6

# Read the kit and the design
source [file join [file dirname [info script]] platform.tcl]
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $stdcell_lib(slow)
foreach lib $sram_libs(slow) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design serval_core
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {[[$db getTech] getManufacturingGrid] / double($dbu)}]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Find the macros by master and instance path
set macro_plan {
  bank0 {g_bank[0].u_bank.u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist}
  bank1 {g_bank[1].u_bank.u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist}
  bank2 {g_bank[2].u_bank.u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist}
  bank3 {g_bank[3].u_bank.u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist}
  bank4 {g_bank[4].u_bank.u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist}
  bank5 {g_bank[5].u_bank.u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist}
  bank6 {g_bank[6].u_bank.u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist}
  bank7 {g_bank[7].u_bank.u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist}
  conn  {u_header.u_conn_table.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist}
  queue {u_queue.u_queue_table.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist}
  desc  {u_queue.u_desc_table.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist}
  link  {u_queue.u_link_table.u_macro RM_IHPSG13_1P_1024x16_c2_bm_bist}
}
set found_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set path [string map {\\ "" / .} [$inst getName]]
  set role ""
  foreach {key entry} $macro_plan {
    if {$path eq [lindex $entry 0] && [[$inst getMaster] getName] eq [lindex $entry 1]} {
      set role $key
    }
  }
  if {$role eq ""} {
    error "macro [$inst getName] ([[$inst getMaster] getName]) is not in the floorplan"
  }
  set sram($role) $inst
  lappend found_macros $role
}
foreach {key entry} $macro_plan {
  if {[lsearch -exact $found_macros $key] < 0} {
    error "no instance of [lindex $entry 1] at [lindex $entry 0]"
  }
}
puts "Found [llength $found_macros] macros"

foreach role $found_macros {
  set master [$sram($role) getMaster]
  set width($role) [microns [$master getWidth]]
  set height($role) [microns [$master getHeight]]
}

# Measure cells, flops and macros
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set scan_twin [$db findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
  if {[string match sg13g2_df* [$master getName]] && $scan_twin ne "NULL"} {
    incr flop_count
    set twin_area [expr {[microns [$scan_twin getWidth]] * [microns [$scan_twin getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

# Keep the core rows of the outline frozen at RTL freeze
# The rows were sized once for 52% utilization after scan, clock tree and repair, and both levels'
# limits hold the outlines as goals. Sizing them again from each synthesis grew the partition to
# 2,798.4 x 2,801.0 um (and the die to 3,551 x 3,553 um) once synthesis kept its replicated
# registers. The planned area is still printed, for the utilization it gives.
set tree_repair_share 0.20
set planned_cell_area [expr {($cell_area + $scan_growth) * (1.0 + $tree_repair_share)}]
foreach lib [$db getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_width 2756.64
set core_height 2759.40
puts [format "Core %.2f x %.2f um, planned utilization %.1f%%" $core_width $core_height \
  [expr {100.0 * ($planned_cell_area + $macro_area) / ($core_width * $core_height)}]]

# Place the core inside the partition
# The margins are whole sites and rows, because initialize_floorplan snaps the core to the rows.
set partition_margin 10.0
set margin_x [snap_up $partition_margin $site_width]
set margin_y [snap_up $partition_margin $row_height]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Lay tracks on the cells' grid
# The platform's own tracks miss the cells' pin grid, so Metal1 to Metal5 get the site and row pitches.
set pitch_x 0.48
set pitch_y 0.42
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Count the wires of a bank bus and a port bus from the bank's pins
set bank_wires 0
set chunk_bits 0
foreach mterm [[$sram(bank0) getMaster] getMTerms] {
  if {[regexp {^A_(DIN|DOUT|ADDR)\[|^A_(MEN|WEN|REN)$} [$mterm getName]]} {
    incr bank_wires
  }
  if {[string match {A_DIN\[*} [$mterm getName]]} {
    incr chunk_bits
  }
}
set bank_count 8
set port_wires [expr {$chunk_bits + int(ceil(log($bank_count) / log(2)))}]

# Derive channel widths from the buses they carry
# Through buses get half the tracks of the two layers in their direction. The rest is left to
# local wiring, pin access and the clock trunk.
set route_share 0.5
set central_street [snap_up [expr {2 * $bank_wires * $pitch_x / (2 * $route_share)}] $site_width]
set side_street [snap_up [expr {2 * $port_wires * $pitch_x / (2 * $route_share)}] $site_width]
set pin_channel [snap_up [expr {$bank_wires * $pitch_y / (2 * $route_share)}] $row_height]
set port_channel [snap_up [expr {2 * $port_wires * $pitch_y / (2 * $route_share)}] $row_height]
set spine_channel [snap_up [expr {4 * $port_wires * $pitch_y / (2 * $route_share)}] $row_height]
if {$spine_channel < 2 * $pin_channel} {
  set spine_channel [expr {2 * $pin_channel}]
}
set macro_halo 10.0
set back_gap [expr {2 * $macro_halo}]

# Stack the spine
set table_height [expr {max($height(conn), $height(queue))}]
set deep_table_height [expr {max($height(desc), $height(link))}]
set spine_height [expr {2 * $pin_channel + $table_height + $spine_channel + $deep_table_height}]
set bank_width $width(bank0)
set bank_height $height(bank0)
set band_height [expr {($core_height - 4 * $bank_height - 2 * $back_gap - $spine_height) / 2}]
set side_width [expr {($core_width - 2 * $bank_width - $central_street) / 2}]
puts [format "Bank bus %d wires, port bus %d wires" $bank_wires $port_wires]
puts [format "Central street %.2f, side street %.2f, pin channel %.2f, port channel %.2f, spine channel %.2f" \
  $central_street $side_street $pin_channel $port_channel $spine_channel]
puts [format "Spine %.2f, bands %.2f, sides %.2f" $spine_height $band_height $side_width]
if {$band_height < $pin_channel + $port_channel} {
  error [format "north and south bands of %.2f um are narrower than %.2f um" $band_height \
    [expr {$pin_channel + $port_channel}]]
}
if {$side_width < $side_street} {
  error [format "side bands of %.2f um are narrower than the side street of %.2f um" $side_width $side_street]
}
if {$width(link) + $back_gap + $width(desc) > $bank_width} {
  error "descriptor and link memories are wider than a bank column"
}

# Place the bank columns either side of the central street
set west_x [expr {$core_x0 + [snap_down $side_width $site_width]}]
set east_x [expr {$west_x + $bank_width + $central_street}]
set east_edge [expr {$east_x + $bank_width}]

# Place the bank rows around the spine
set spine_y0 [expr {$core_y0 + [snap_down [expr {($core_height - $spine_height) / 2}] $row_height]}]
set spine_y1 [expr {$spine_y0 + $spine_height}]
set row_y(4) [snap_down [expr {$spine_y0 - $bank_height}] $grid]
set row_y(6) [snap_down [expr {$row_y(4) - $back_gap - $bank_height}] $grid]
set row_y(2) [snap_up $spine_y1 $grid]
set row_y(0) [snap_up [expr {$row_y(2) + $bank_height + $back_gap}] $grid]

# Place the tables inside the spine
set table_y [snap_down [expr {$row_y(2) - $pin_channel - $table_height}] $grid]
set deep_table_y [snap_up [expr {$spine_y0 + $pin_channel}] $grid]
set desc_x [snap_down [expr {$east_edge - $width(desc)}] $grid]
set link_x [snap_down [expr {$desc_x - $back_gap - $width(link)}] $grid]
set queue_x [snap_down [expr {$east_edge - $width(queue)}] $grid]

# Turn banks 0, 1, 4 and 5 and the deep tables up, and the others down
# The SRAM pins lie on the master's bottom edge, so MX turns them up and R0 keeps them down.
set placement [list \
  bank0 $west_x $row_y(0) MX  bank1 $east_x $row_y(0) MX \
  bank2 $west_x $row_y(2) R0  bank3 $east_x $row_y(2) R0 \
  bank4 $west_x $row_y(4) MX  bank5 $east_x $row_y(4) MX \
  bank6 $west_x $row_y(6) R0  bank7 $east_x $row_y(6) R0 \
  conn $west_x $table_y R0    queue $queue_x $table_y R0 \
  desc $desc_x $deep_table_y MX  link $link_x $deep_table_y MX]
foreach {role x y orientation} $placement {
  $sram($role) setOrient $orientation
  $sram($role) setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $sram($role) setPlacementStatus FIRM
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $sram($role) $halo $halo $halo $halo
}

# Check the pin edges against the LEF
foreach role $found_macros {
  set bbox [$sram($role) getBBox]
  set pins_up [expr {[$sram($role) getOrient] eq "MX"}]
  foreach iterm [$sram($role) getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {($pins_up && [$pin yMax] != [$bbox yMax]) || (!$pins_up && [$pin yMin] != [$bbox yMin])} {
      error "[$sram($role) getName] pin [[$iterm getMTerm] getName] is not on its planned edge"
    }
  }
}

# Remove rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Block placement in channels between SRAM edges without pins
# Only global placement honours a soft blockage, so repair buffers may still go there.
proc pin_edge {inst} {
  return [expr {[$inst getOrient] eq "MX" ? "top" : "bottom"}]
}
set channel_count 0
foreach first $found_macros {
  foreach second $found_macros {
    set a [$sram($first) getBBox]
    set b [$sram($second) getBBox]
    set overlap_x0 [expr {max([$a xMin], [$b xMin])}]
    set overlap_x1 [expr {min([$a xMax], [$b xMax])}]
    set overlap_y0 [expr {max([$a yMin], [$b yMin])}]
    set overlap_y1 [expr {min([$a yMax], [$b yMax])}]
    set channel {}
    if {[$a xMax] < [$b xMin] && $overlap_y1 > $overlap_y0} {
      set channel [list [$a xMax] $overlap_y0 [$b xMin] $overlap_y1]
      set gap [expr {[$b xMin] - [$a xMax]}]
    }
    if {[$a yMax] < [$b yMin] && $overlap_x1 > $overlap_x0 && \
        [pin_edge $sram($first)] eq "bottom" && [pin_edge $sram($second)] eq "top"} {
      set channel [list $overlap_x0 [$a yMax] $overlap_x1 [$b yMin]]
      set gap [expr {[$b yMin] - [$a yMax]}]
    }
    if {$channel ne {} && $gap <= round($central_street * $dbu)} {
      create_blockage -soft -region [lmap value $channel {microns $value}]
      incr channel_count
    }
  }
}
puts "Soft blockages over $channel_count channels"

# Place the pins opposite their pads
source [file join [file dirname [info script]] pad_order.tcl]
set edge_layer(west) Metal3
set edge_layer(east) Metal3
set edge_layer(north) Metal2
set edge_layer(south) Metal2
set pin_length 1.0
set pin_width 0.2
proc place_port {name edge along} {
  global edge_layer pin_length pin_width pitch_x pitch_y die_x1 die_y1
  if {$edge eq "west" || $edge eq "east"} {
    set x [expr {$edge eq "west" ? 0 : $die_x1}]
    set location [list $x [snap_down $along $pitch_y]]
    set size [list $pin_length $pin_width]
  } else {
    set y [expr {$edge eq "south" ? 0 : $die_y1}]
    set location [list [snap_down $along $pitch_x] $y]
    set size [list $pin_width $pin_length]
  }
  place_pin -pin_name $name -layer $edge_layer($edge) -location $location -pin_size $size \
    -force_to_die_boundary
}

# Step along each edge in the direction of increasing pin number
set placed_ports {}
set neighbour_offset [expr {4 * $pitch_x}]
foreach edge {west south east north} {
  set count [llength $pad_order($edge)]
  set side [expr {$edge eq "west" || $edge eq "east" ? $core_height : $core_width}]
  for {set i 0} {$i < $count} {incr i} {
    set name [lindex $pad_order($edge) $i]
    set step [expr {($i + 0.5) * $side / $count}]
    switch $edge {
      west  { set along [expr {$core_y1 - $step}] }
      south { set along [expr {$core_x0 + $step}] }
      east  { set along [expr {$core_y0 + $step}] }
      north { set along [expr {$core_x1 - $step}] }
    }
    if {[$block findBTerm $name] eq "NULL"} {
      if {[lsearch -exact {VDD VSS IOVDD IOVSS} $name] < 0} {
        error "pad $name has no port on serval_core"
      }
      continue
    }
    place_port $name $edge $along
    lappend placed_ports $name
    # Place the tri-state enable beside its data pin, since it has no pad of its own
    if {$name eq "spi_miso"} {
      place_port spi_miso_en $edge [expr {$along - $neighbour_offset}]
      lappend placed_ports spi_miso_en
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_ports [$bterm getName]] < 0} {
    error "port [$bterm getName] has no place on the pad order"
  }
}
puts "Placed [llength $placed_ports] pins"

# Route signals on Metal2 to Metal5
# Metal1 holds the rails and the cell pins, and only Metal5 may cross the SRAMs.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Check the macros
set core [$block getCoreArea]
foreach role $found_macros {
  set bbox [$sram($role) getBBox]
  if {[$bbox xMin] < [$core xMin] || [$bbox yMin] < [$core yMin] || \
      [$bbox xMax] > [$core xMax] || [$bbox yMax] > [$core yMax]} {
    error "[$sram($role) getName] lies outside the core"
  }
  set step [expr {round($grid * $dbu)}]
  if {[$bbox xMin] % $step || [$bbox yMin] % $step} {
    error "[$sram($role) getName] is off the manufacturing grid at [$bbox xMin] [$bbox yMin]"
  }
  foreach other $found_macros {
    set box [$sram($other) getBBox]
    if {$other ne $role && [$bbox xMin] < [$box xMax] && [$box xMin] < [$bbox xMax] && \
        [$bbox yMin] < [$box yMax] && [$box yMin] < [$bbox yMax]} {
      error "[$sram($role) getName] overlaps [$sram($other) getName]"
    }
  }
  puts [format "%-6s %-36s %8.2f %8.2f %s" $role [$sram($role) getName] \
    [microns [$bbox xMin]] [microns [$bbox yMin]] [$sram($role) getOrient]]
}

write_db $::env(OUT_ODB)
