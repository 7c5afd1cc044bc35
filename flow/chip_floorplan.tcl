# Chip floorplan

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(CHIP_BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc floorplan_error {message} {
  puts "FLOORPLAN ERROR: $message"
  exit 1
}

# Compute the die, pad pitches and core ring
if {[catch {source $flow_dir/chip_geometry.tcl} message]} {
  floorplan_error $message
}

# Use the core abstract, else write a placeholder of the core outline
set core_lef [expr {[info exists ::env(CHIP_CORE_LEF)] ? $::env(CHIP_CORE_LEF) : ""}]
if {$core_lef eq "" || ![file exists $core_lef]} {
  set core_lef $build_dir/serval_core_placeholder.lef
  puts "Writing placeholder core abstract $core_lef"
  set channel [open $core_lef w]
  puts $channel "VERSION 5.8 ;"
  puts $channel "BUSBITCHARS \"\[\]\" ;"
  puts $channel "DIVIDERCHAR \"/\" ;"
  puts $channel "MACRO serval_core"
  puts $channel "  CLASS BLOCK ;"
  puts $channel "  ORIGIN 0 0 ;"
  puts $channel "  FOREIGN serval_core 0 0 ;"
  puts $channel "  SIZE $core_width BY $core_height ;"
  # Give each pad of an edge one slot along the core side, as the core floorplan does
  foreach edge $edges {
    set count $pad_count($edge)
    set layer [expr {$edge in {west east} ? "Metal3" : "Metal2"}]
    for {set k 0} {$k < $count} {incr k} {
      set name [lindex $pad_order($edge) $k]
      if {$name in $supply_pads} {
        continue
      }
      set pins [list $name 0.0]
      if {$name eq "spi_miso"} {
        lappend pins spi_miso_en 1.92
      }
      foreach {pin shift} $pins {
        switch $edge {
          west  {set centre [expr {$core_height - ($k + 0.5) * $core_height / $count - $shift}]}
          south {set centre [expr {($k + 0.5) * $core_width / $count - $shift}]}
          east  {set centre [expr {($k + 0.5) * $core_height / $count - $shift}]}
          north {set centre [expr {$core_width - ($k + 0.5) * $core_width / $count - $shift}]}
        }
        set centre [expr {round($centre / 0.005) * 0.005}]
        set low [format %.3f [expr {$centre - 0.1}]]
        set high [format %.3f [expr {$centre + 0.1}]]
        switch $edge {
          west  {set rect "0 $low 1 $high"}
          south {set rect "$low 0 $high 1"}
          east  {set rect "[expr {$core_width - 1}] $low $core_width $high"}
          north {set rect "$low [expr {$core_height - 1}] $high $core_height"}
        }
        set direction [expr {[string match "tx_*" $pin] || $pin in {spi_miso spi_miso_en irq} ? "OUTPUT" : "INPUT"}]
        puts $channel "  PIN $pin"
        puts $channel "    DIRECTION $direction ;"
        puts $channel "    USE SIGNAL ;"
        puts $channel "    PORT"
        puts $channel "      LAYER $layer ;"
        puts $channel "        RECT $rect ;"
        puts $channel "    END"
        puts $channel "  END $pin"
      }
    }
  }
  # Stand in for the partition's own TopMetal1 supply stripes
  foreach {net use start} {VDD POWER 40 VSS GROUND 140} {
    puts $channel "  PIN $net"
    puts $channel "    DIRECTION INOUT ;"
    puts $channel "    USE $use ;"
    puts $channel "    PORT"
    puts $channel "      LAYER TopMetal1 ;"
    for {set x $start} {$x + 10 < $core_width} {incr x 200} {
      puts $channel "        RECT $x 10 [expr {$x + 10}] [expr {$core_height - 10}] ;"
    }
    puts $channel "    END"
    puts $channel "  END $net"
  }
  puts $channel "  OBS"
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    puts $channel "    LAYER $layer ;"
    puts $channel "      RECT 1 1 [expr {$core_width - 1}] [expr {$core_height - 1}] ;"
  }
  puts $channel "  END"
  puts $channel "END serval_core"
  puts $channel "END LIBRARY"
  close $channel
}

# Read the libraries and the netlist
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $::env(CHIP_BOND_PAD_LEF)
read_lef $core_lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_verilog $::env(CHIP_NETLIST)
link_design serval_chip
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Check the platform's bond pad against the pad ring's depth
set bond_master [[ord::get_db] findMaster bondpad_70x70]
if {$bond_master eq "NULL"} {
  floorplan_error "no bondpad_70x70 in $::env(CHIP_BOND_PAD_LEF)"
}
set bond_size [expr {round($bond_pad_size * $units)}]
if {[$bond_master getWidth] != $bond_size || [$bond_master getHeight] != $bond_size} {
  floorplan_error "bondpad_70x70 is not $bond_pad_size um square"
}

# Place the core at the die centre, on the Metal2 and Metal3 track grid, so that its pins lie on tracks
set tech [ord::get_db_tech]
set grid_x [expr {double([[$tech findLayer Metal2] getPitch]) / $units}]
set grid_y [expr {double([[$tech findLayer Metal3] getPitch]) / $units}]
set core_x [expr {round(($die_width - $core_width) / 2 / $grid_x) * $grid_x}]
set core_y [expr {round(($die_height - $core_height) / 2 / $grid_y) * $grid_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
set core_box [odb::Rect x [expr {round($core_x * $units)}] [expr {round($core_y * $units)}] \
  [expr {round(($core_x + $core_width) * $units)}] [expr {round(($core_y + $core_height) * $units)}]]
$block setCoreArea $core_box

# Lay tracks on the cells' grid, which is also the partition's pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $grid_x -y_offset 0 -y_pitch $grid_y
}
make_tracks TopMetal1
make_tracks TopMetal2

set core_inst [$block findInst u_core]
if {$core_inst eq "NULL"} {
  floorplan_error "no instance u_core"
}
$core_inst setOrient R0
$core_inst setLocation [$core_box xMin] [$core_box yMin]
$core_inst setPlacementStatus FIRM

# Replace the rows under the partition by a frame of rows around it, under the core ring
# The frame holds the chip's own cells, the antenna diodes at the partition's pins. Every rail must
# cross a ring of its own net on TopMetal1, so the frame reaches across both rings on the west and
# east, but on the north and south only as far as the inner (VSS) ring's ends. It keeps one row and
# four sites from the partition, whose Metal1 obstruction would otherwise touch the rails.
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set site_width [$site getWidth]
set row_height [$site getHeight]
if {[$core_box dx] % $site_width != 0} {
  floorplan_error "partition width is not a whole number of sites"
}
set frame_sites [expr {round(($ring_core_offset + 2 * $ring_width + $ring_spacing) * $units) / $site_width}]
set frame_rows [expr {round(($ring_core_offset + $ring_width) * $units) / $row_height}]
set gap_x [expr {4 * $site_width}]
set gap_y $row_height
set frame_left [expr {[$core_box xMin] - $frame_sites * $site_width}]
set frame_right [expr {[$core_box xMax] + $frame_sites * $site_width}]
set frame_bottom [expr {[$core_box yMin] - $frame_rows * $row_height}]
set frame_top [expr {[$core_box yMax] + $frame_rows * $row_height}]
set side_sites [expr {$frame_sites - $gap_x / $site_width}]
set frame_row_count 0
for {set y $frame_bottom} {$y + $row_height <= $frame_top} {incr y $row_height} {
  set orient [expr {$frame_row_count % 2 ? "MX" : "R0"}]
  if {$y + $row_height <= [$core_box yMin] - $gap_y || $y >= [$core_box yMax] + $gap_y} {
    odb::dbRow_create $block frame_row_$frame_row_count $site $frame_left $y $orient HORIZONTAL \
      [expr {($frame_right - $frame_left) / $site_width}] $site_width
  } else {
    odb::dbRow_create $block frame_row_${frame_row_count}_west $site $frame_left $y $orient HORIZONTAL \
      $side_sites $site_width
    odb::dbRow_create $block frame_row_${frame_row_count}_east $site [expr {[$core_box xMax] + $gap_x}] $y \
      $orient HORIZONTAL $side_sites $site_width
  }
  incr frame_row_count
}
puts [format "Frame of %d rows, %.2f um deep on the west and east and %.2f um on the north and south" \
  $frame_row_count [expr {double($frame_sites * $site_width) / $units}] [expr {double($frame_rows * $row_height) / $units}]]

# Find the pad of every name in the pad order, and check its cell
proc find_pad {block name edge} {
  if {$name in {VDD VSS IOVDD IOVSS}} {
    set inst [$block findInst "u_pad_[string tolower $name]_$edge"]
    if {$inst eq "NULL"} {
      floorplan_error "no $name pad on the $edge edge"
    }
    set cells [dict get {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss} $name]
  } else {
    set net [$block findNet $name]
    set port [$block findBTerm $name]
    if {$net eq "NULL" || $port eq "NULL"} {
      floorplan_error "no port $name"
    }
    set pads {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "pad"} {
        lappend pads [$iterm getInst]
      }
    }
    if {[llength $pads] != 1} {
      floorplan_error "port $name reaches [llength $pads] pads"
    }
    set inst [lindex $pads 0]
    if {[$port getIoType] eq "INPUT"} {
      set cells sg13g2_IOPadIn
    } elseif {$name eq "spi_miso"} {
      set cells sg13g2_IOPadTriOut16mA
    } else {
      set cells sg13g2_IOPadOut16mA
    }
  }
  if {[[$inst getMaster] getName] ni $cells} {
    floorplan_error "pad [$inst getName] of $name is a [[$inst getMaster] getName]"
  }
  return $inst
}

set placed {}
foreach edge $edges {
  foreach name $pad_order($edge) {
    set inst [find_pad $block $name $edge]
    if {[$inst getName] in $placed} {
      floorplan_error "pad [$inst getName] is listed twice"
    }
    lappend placed [$inst getName]
    set pad_inst($edge,$name) $inst
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [$inst getName] ni $placed} {
    floorplan_error "pad [$inst getName] is missing from the pad order"
  }
}
puts "Found [llength $placed] pads in the pad order"

# Join pad and core supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Place the pads at a uniform pitch in pin order
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $io_offset
foreach edge $edges {
  set row IO_[string toupper $edge]
  set count $pad_count($edge)
  for {set k 0} {$k < $count} {incr k} {
    set name [lindex $pad_order($edge) $k]
    set along [expr {$pad_ring_depth + ($k + 0.5) * $pad_pitch($edge)}]
    switch $edge {
      west  {set centre [expr {$die_height - $along}]}
      south {set centre $along}
      east  {set centre $along}
      north {set centre [expr {$die_width - $along}]}
    }
    set location [expr {round($centre - $pad_width / 2)}]
    place_pad -row $row -location $location [$pad_inst($edge,$name) getName]
  }
}

# Fill the ring and add the corners
place_corners sg13g2_Corner
foreach edge $edges {
  place_io_fill -row IO_[string toupper $edge] \
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
global_connect
connect_by_abutment

# Add a bond pad outside every pad, over its pad pin
# The platform's bond pad has its origin at its lower left corner in the LEF and the GDS alike, so
# the offset puts it against the pad's outer edge, centred on the 70 um pad pin of the 80 um pad.
# Hand the pads over as objects, because a list of names loses the escapes of the generate brackets.
set pad_cells [lmap name $placed {get_cells $name}]
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad_size}]] $pad_cells
remove_io_rows

# Check pin order and pad spacing on every edge
foreach edge $edges {
  set previous ""
  foreach name $pad_order($edge) {
    set box [$pad_inst($edge,$name) getBBox]
    switch $edge {
      west  {set along [expr {-[$box yMin]}]; set side [expr {[$box xMin] == round($io_offset * $units)}]}
      south {set along [$box xMin]; set side [expr {[$box yMin] == round($io_offset * $units)}]}
      east  {set along [$box yMin]; set side [expr {[$box xMax] == round(($die_width - $io_offset) * $units)}]}
      north {set along [expr {-[$box xMin]}]; set side [expr {[$box yMax] == round(($die_height - $io_offset) * $units)}]}
    }
    if {!$side} {
      floorplan_error "pad $name is not on the $edge edge"
    }
    if {$previous ne "" && $along - $previous < round(($pad_width + $filler_width) * $units)} {
      floorplan_error "pad $name is out of order or abuts its neighbour on the $edge edge"
    }
    set previous $along
  }
}

# Write the pad list in pin order
set channel [open $build_dir/pads.rpt w]
puts $channel [format "%-4s %-6s %-12s %-24s %-24s %9s %9s" pin edge name instance cell x_um y_um]
set pin 0
foreach edge $edges {
  foreach name $pad_order($edge) {
    incr pin
    set inst $pad_inst($edge,$name)
    set box [$inst getBBox]
    puts $channel [format "%-4d %-6s %-12s %-24s %-24s %9.3f %9.3f" $pin $edge $name [$inst getName] \
      [[$inst getMaster] getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  }
}
close $channel

# Build the core ring, the straps over the core and their joins to the core pins
# Keep the VDD straps clear of the west and east VSS pad straps, which cross the VDD ring ends.
set keep_clear [expr {$ring_width / 2 + $strap_width / 2 + $ring_spacing}]
set strap_offset ""
for {set offset [expr {$strap_width}]} {$offset < $strap_pitch + $strap_width} {set offset [expr {$offset + 1.0}]} {
  set clear 1
  foreach edge {west east} {
    set box [$pad_inst($edge,VSS) getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set phase [expr {fmod($centre - $core_y - $offset, $strap_pitch)}]
    set phase [expr {min(abs($phase), $strap_pitch - abs($phase))}]
    if {$phase < $keep_clear} {
      set clear 0
    }
  }
  if {$clear} {
    set strap_offset $offset
    break
  }
}
if {$strap_offset eq ""} {
  floorplan_error "no strap offset clears the VSS pad straps"
}
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name chip_grid -starts_with GROUND
add_pdn_ring -grid chip_grid -layers {TopMetal2 TopMetal1} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset
add_pdn_stripe -grid chip_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_core_ring -starts_with POWER
add_pdn_stripe -grid chip_grid -layer Metal1 -width 0.44 -followpins
add_pdn_connect -grid chip_grid -layers {TopMetal1 TopMetal2}
add_pdn_connect -grid chip_grid -layers {Metal1 TopMetal1}
define_pdn_grid -macro -name core_pins -instances u_core -halo 0
add_pdn_connect -grid core_pins -layers {TopMetal1 TopMetal2}
pdngen

# Return a TopVia2 array that fills a box, keeping the kit's 0.5 um enclosure
proc strap_via {block width height} {
  set name "chip_strap_via_${width}_${height}"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set tech [[$block getDataBase] getTech]
  set cut_layer [$tech findLayer TopVia2]
  set cut [$cut_layer getWidth]
  set space [$cut_layer getSpacing]
  set columns [expr {($width - 1000 + $space) / ($cut + $space)}]
  set rows [expr {($height - 1000 + $space) / ($cut + $space)}]
  set params [odb::new_dbViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer $cut_layer
  $params setTopLayer [$tech findLayer TopMetal2]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing $space
  $params setYCutSpacing $space
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  foreach side {Bottom Top} {
    $params setX${side}Enclosure [expr {($width - $columns * $cut - ($columns - 1) * $space) / 2}]
    $params setY${side}Enclosure [expr {($height - $rows * $cut - ($rows - 1) * $space) / 2}]
  }
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  return $via
}

# Turn a box given as depth from the die edge and position along the edge into die coordinates
proc edge_box {edge depth0 depth1 along0 along1} {
  global die_width die_height units
  set die_x [expr {round($die_width * $units)}]
  set die_y [expr {round($die_height * $units)}]
  switch $edge {
    west  {return [list $depth0 $along0 $depth1 $along1]}
    east  {return [list [expr {$die_x - $depth1}] $along0 [expr {$die_x - $depth0}] $along1]}
    south {return [list $along0 $depth0 $along1 $depth1]}
    north {return [list $along0 [expr {$die_y - $depth1}] $along1 [expr {$die_y - $depth0}]]}
  }
}

# Return the depth from the die edge of a pad pin's innermost shape on one layer
proc core_side_depth {inst pin layer edge} {
  global die_width die_height units
  set depth ""
  foreach shape [[$inst findITerm $pin] getGeometries] {
    lassign $shape shape_layer rect
    if {$shape_layer ne $layer} {
      continue
    }
    switch $edge {
      west  {set near [$rect xMin]}
      east  {set near [expr {round($die_width * $units) - [$rect xMax]}]}
      south {set near [$rect yMin]}
      north {set near [expr {round($die_height * $units) - [$rect yMax]}]}
    }
    if {$depth eq "" || $near > $depth} {
      set depth $near
    }
  }
  return $depth
}

proc add_box {swire layer box} {
  odb::dbSBox_create $swire $layer {*}$box STRIPE
}

proc add_via {block swire box} {
  lassign $box x0 y0 x1 y1
  set via [strap_via $block [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

# Join every core supply pad to its ring
# The pad pins stop 2 um short of the pad edge, so pdngen finds none, and the straps are drawn here.
# Every via sits outside the pads, because the layout checks read no cut inside a pad.
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set ring [expr {round($ring_width * $units)}]
set spacing [expr {round($ring_spacing * $units)}]
set core_gap [expr {round($ring_core_offset * $units)}]
set pad_edge [expr {round($pad_ring_depth * $units)}]
set pad_gap [expr {round($ring_pad_offset * $units)}]
set die_x [expr {round($die_width * $units)}]
set die_y [expr {round($die_height * $units)}]
set depth(west) [$core_box xMin]
set depth(east) [expr {$die_x - [$core_box xMax]}]
set depth(south) [$core_box yMin]
set depth(north) [expr {$die_y - [$core_box yMax]}]
foreach net {VDD VSS} {
  set strap_wire($net) [odb::dbSWire_create [$block findNet $net] ROUTED]
}
foreach edge $edges {
  set vss_ring_far [expr {$depth($edge) - $core_gap}]
  set vss_ring_near [expr {$vss_ring_far - $ring}]
  set vdd_ring_far [expr {$vss_ring_near - $spacing}]
  set vdd_ring_near [expr {$vdd_ring_far - $ring}]
  foreach net {VDD VSS} {
    set inst $pad_inst($edge,$net)
    set box [$inst getBBox]
    if {$edge in {west east}} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set along0 [expr {$centre - $ring / 2}]
    set along1 [expr {$along0 + $ring}]
    set pin_layer [expr {$net eq "VDD" ? $top_metal2 : $top_metal1}]
    set pin_depth [core_side_depth $inst [string tolower $net] $pin_layer $edge]
    if {$pin_depth eq ""} {
      floorplan_error "pad [$inst getName] has no $net pin on [$pin_layer getName]"
    }
    set wire $strap_wire($net)
    if {$net eq "VDD"} {
      add_box $wire $top_metal2 [edge_box $edge $pin_depth $vdd_ring_far $along0 $along1]
      if {$edge in {west east}} {
        add_via $block $wire [edge_box $edge $vdd_ring_near $vdd_ring_far $along0 $along1]
      }
    } elseif {$edge in {north south}} {
      add_box $wire $top_metal1 [edge_box $edge $pin_depth $vss_ring_far $along0 $along1]
      add_via $block $wire [edge_box $edge $vss_ring_near $vss_ring_far $along0 $along1]
    } else {
      set hop0 [expr {$pad_edge + 1000}]
      set hop1 [expr {$pad_edge + $pad_gap - 2000}]
      add_box $wire $top_metal1 [edge_box $edge $pin_depth $hop1 $along0 $along1]
      add_via $block $wire [edge_box $edge $hop0 $hop1 $along0 $along1]
      add_box $wire $top_metal2 [edge_box $edge $hop0 $vss_ring_far $along0 $along1]
      add_via $block $wire [edge_box $edge $vss_ring_near $vss_ring_far $along0 $along1]
    }
  }
}

# Check that a strap of its own net lies on the core-side supply pin of every core supply pad
foreach edge $edges {
  foreach net {VDD VSS} {
    set inst $pad_inst($edge,$net)
    set pin_layer [expr {$net eq "VDD" ? $top_metal2 : $top_metal1}]
    set joined 0
    foreach shape [[$inst findITerm [string tolower $net]] getGeometries] {
      lassign $shape layer pin
      if {$layer ne $pin_layer} {
        continue
      }
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] < [$pin xMax] && [$box xMax] > [$pin xMin] \
              && [$box yMin] < [$pin yMax] && [$box yMax] > [$pin yMin]} {
            set joined 1
          }
        }
      }
    }
    if {!$joined} {
      floorplan_error "$net pad on the $edge edge is not joined to the ring"
    }
  }
}
puts "Joined 8 core supply pads to the ring"

# Widen the core area to the frame of rows, once the ring is built around the partition
# The placer sizes its grid from the core area and fails on rows outside it.
$block setCoreArea [odb::Rect x $frame_left $frame_bottom $frame_right $frame_top]

# Write the floorplan
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
puts [format "Die %.1f x %.1f um, core at (%.2f, %.2f), ring %.1f um, straps at offset %.1f um" \
  $die_width $die_height $core_x $core_y $ring_width $strap_offset]
