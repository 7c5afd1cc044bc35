# Chip die and core ring geometry

set flow_dir [file dirname [file normalize [info script]]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set io_lef $kit/sg13g2_io/lef/sg13g2_io.lef

proc geometry_error {message} {
  puts "GEOMETRY ERROR: $message"
  error $message
}

proc read_text {path} {
  if {![file readable $path]} {
    geometry_error "cannot read $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Return the body of a LEF block such as LAYER or MACRO
proc lef_block {text kind name} {
  if {![regexp "\n\\s*$kind $name\\s*\n(.*?)\n\\s*END $name\\s*\n" $text -> body]} {
    geometry_error "no $kind $name in the LEF"
  }
  return $body
}

proc lef_value {body pattern what} {
  if {![regexp $pattern $body -> value]} {
    geometry_error "no $what in the LEF"
  }
  return $value
}

# Return the widest rectangle of a pin on one layer, on the core side of a pad
proc pad_pin_box {body pin layer core_side_y} {
  set pin_body [lef_block "\n$body\n" PIN $pin]
  set box {}
  set on_layer 0
  foreach line [split $pin_body "\n"] {
    if {[regexp {LAYER\s+(\S+)\s*;} $line -> name]} {
      set on_layer [expr {$name eq $layer}]
    } elseif {$on_layer && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      if {$y0 >= $core_side_y && ($box eq {} || $x1 - $x0 > [lindex $box 2] - [lindex $box 0])} {
        set box [list $x0 $y0 $x1 $y1]
      }
    }
  }
  if {$box eq {}} {
    geometry_error "pin $pin has no $layer shape on the core side"
  }
  return $box
}

# Read the top metals from the technology LEF
set tech_text [read_text $tech_lef]
foreach layer {TopMetal1 TopMetal2} {
  set body [lef_block $tech_text LAYER $layer]
  set sheet_resistance($layer) [lef_value $body {RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)} "$layer sheet resistance"]
  set current_density($layer) [lef_value $body {DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)} "$layer current density"]
}

# Read the pad cells from the IO LEF
set io_text [read_text $io_lef]
set pad_body [lef_block $io_text MACRO sg13g2_IOPadIn]
regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $pad_body -> pad_width pad_height
set corner_body [lef_block $io_text MACRO sg13g2_Corner]
set corner_size [lef_value $corner_body {SIZE\s+([0-9.]+)\s+BY} "corner size"]
set filler_body [lef_block $io_text MACRO sg13g2_Filler200]
set filler_width [lef_value $filler_body {SIZE\s+([0-9.]+)\s+BY} "filler width"]
if {$corner_size != $pad_height} {
  geometry_error "corner cell ($corner_size um) and pad height ($pad_height um) differ"
}

# Read the package's pad order
source $flow_dir/pad_order.tcl
set edges {west south east north}
set supply_pads {VDD VSS IOVDD IOVSS}
set signal_count 0
foreach edge $edges {
  if {![info exists pad_order($edge)]} {
    geometry_error "pad order has no $edge edge"
  }
  set pad_count($edge) [llength $pad_order($edge)]
  foreach supply $supply_pads {
    if {[llength [lsearch -all -exact $pad_order($edge) $supply]] != 1} {
      geometry_error "$edge edge must hold exactly one $supply pad"
    }
  }
  incr signal_count [expr {$pad_count($edge) - [llength $supply_pads]}]
}
set all_signals {}
foreach edge $edges {
  foreach name $pad_order($edge) {
    if {$name ni $supply_pads} {
      lappend all_signals $name
    }
  }
}
if {[llength [lsort -unique $all_signals]] != $signal_count} {
  geometry_error "pad order names a signal twice"
}

# Read the core outline from the core floorplan, else use the planned square
set core_db_file [expr {[info exists ::env(CHIP_CORE_DB)] ? $::env(CHIP_CORE_DB) : "build/core/floorplan.odb"}]
set core_width 2500.0
set core_height 2500.0
set core_source "planned outline"
if {[file exists $core_db_file]} {
  set core_db [odb::dbDatabase_create]
  odb::read_db $core_db $core_db_file
  set core_block [[$core_db getChip] getBlock]
  set units [$core_block getDbUnitsPerMicron]
  set outline [$core_block getDieArea]
  set core_width [expr {double([$outline dx]) / $units}]
  set core_height [expr {double([$outline dy]) / $units}]
  set core_source $core_db_file
  odb::dbDatabase_destroy $core_db
}

# Check the partition's abstract against that outline
set core_lef_file [expr {[info exists ::env(CHIP_CORE_LEF)] ? $::env(CHIP_CORE_LEF) : "build/core/serval_core.lef"}]
if {[file exists $core_lef_file]} {
  set core_macro [lef_block [read_text $core_lef_file] MACRO serval_core]
  regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $core_macro -> lef_width lef_height
  if {$core_source eq "planned outline"} {
    set core_width $lef_width
    set core_height $lef_height
    set core_source $core_lef_file
  } elseif {abs($lef_width - $core_width) > 0.001 || abs($lef_height - $core_height) > 0.001} {
    geometry_error "abstract $core_lef_file ($lef_width x $lef_height um) differs from the core floorplan"
  }
}
if {$core_width <= 0 || $core_height <= 0} {
  geometry_error "core outline $core_width x $core_height um is empty"
}

# Keep the bond pads 25 um (Pad.dR) inside the seal ring, whose metal ends 36.4 um from the die edge
set seal_offset 70.0
set bond_pad_size 70.0
set io_offset [expr {$seal_offset + $bond_pad_size}]
set pad_ring_depth [expr {$io_offset + $pad_height}]

# Core ring placement and supply
# Leave 10 um between pads and ring, where the west and east VSS straps change layer outside the pads.
set ring_pad_offset 10.0
set ring_spacing 5.0
set ring_core_offset 5.0
set supply_voltage 1.2

# Estimate the core power from the typical Liberty: 40 mW of clock, 4.8 mW of logic, 6.4 mW of SRAM
set core_power_mw 51.0

# Give the ring 0.75% of the supply, out of the chip's 1%, and the straps the rest
set ring_drop_share 0.0075
set core_current [expr {$core_power_mw * 1e-3 / $supply_voltage}]
set ring_drop_limit [expr {$ring_drop_share * $supply_voltage}]
set ring_resistance [expr {max($sheet_resistance(TopMetal1), $sheet_resistance(TopMetal2))}]

# Size the ring from the worst gap between neighbouring supply pads of one net
# The gap depends on the die and the die on the ring, so a few passes settle both.
set ring_width 10.0
for {set pass 0} {$pass < 6} {incr pass} {
  set ring_depth [expr {$ring_pad_offset + 2 * $ring_width + $ring_spacing + $ring_core_offset}]
  set die_width [expr {max($core_width + 2 * ($pad_ring_depth + $ring_depth), \
                           2 * $pad_ring_depth + $pad_count(north) * ($pad_width + $filler_width), \
                           2 * $pad_ring_depth + $pad_count(south) * ($pad_width + $filler_width))}]
  set die_height [expr {max($core_height + 2 * ($pad_ring_depth + $ring_depth), \
                            2 * $pad_ring_depth + $pad_count(west) * ($pad_width + $filler_width), \
                            2 * $pad_ring_depth + $pad_count(east) * ($pad_width + $filler_width))}]
  set die_width [expr {ceil($die_width)}]
  set die_height [expr {ceil($die_height)}]

  set row_length(north) [expr {$die_width - 2 * $pad_ring_depth}]
  set row_length(south) $row_length(north)
  set row_length(west) [expr {$die_height - 2 * $pad_ring_depth}]
  set row_length(east) $row_length(west)
  foreach edge $edges {
    set pad_pitch($edge) [expr {$row_length($edge) / $pad_count($edge)}]
  }

  set ring_inset [expr {$ring_core_offset + $ring_width + $ring_spacing / 2}]
  set ring_left [expr {($die_width - $core_width) / 2 - $ring_inset}]
  set ring_bottom [expr {($die_height - $core_height) / 2 - $ring_inset}]
  set ring_x [expr {$core_width + 2 * $ring_inset}]
  set ring_y [expr {$core_height + 2 * $ring_inset}]
  set perimeter [expr {2 * ($ring_x + $ring_y)}]

  set worst_gap 0.0
  foreach net {VDD VSS} {
    set places {}
    foreach edge $edges {
      set k [lsearch -exact $pad_order($edge) $net]
      set along [expr {($k + 0.5) * $pad_pitch($edge) + $pad_ring_depth}]
      if {$edge in {west east}} {
        set along [expr {min(max($along - $ring_bottom, 0), $ring_y)}]
      } else {
        set along [expr {min(max($along - $ring_left, 0), $ring_x)}]
      }
      switch $edge {
        west  {lappend places $along}
        south {lappend places [expr {$ring_y + $along}]}
        east  {lappend places [expr {$ring_y + $ring_x + $along}]}
        north {lappend places [expr {2 * $ring_y + $ring_x + $along}]}
      }
    }
    set places [lsort -real $places]
    lappend places [expr {[lindex $places 0] + $perimeter}]
    for {set i 0} {$i < [llength $places] - 1} {incr i} {
      set worst_gap [expr {max($worst_gap, [lindex $places [expr {$i + 1}]] - [lindex $places $i])}]
    }
  }

  # Each pad sends half its share each way, undiminished, to the middle of the gap
  set pad_current [expr {$core_current / 4}]
  set needed_width [expr {($pad_current / 2) * $ring_resistance * ($worst_gap / 2) / $ring_drop_limit}]
  set ring_width [expr {max(ceil($needed_width), 2.0)}]
}
set ring_drop [expr {($pad_current / 2) * $ring_resistance / $ring_width * ($worst_gap / 2)}]
set core_die_width [expr {$core_width + 2 * ($pad_ring_depth + $ring_depth)}]
set core_die_height [expr {$core_height + 2 * ($pad_ring_depth + $ring_depth)}]
set pad_die_width [expr {2 * $pad_ring_depth + max($pad_count(north), $pad_count(south)) * ($pad_width + $filler_width)}]
set pad_die_height [expr {2 * $pad_ring_depth + max($pad_count(west), $pad_count(east)) * ($pad_width + $filler_width)}]

# Check the supply pads against their current limit
set vdd_body [lef_block $io_text MACRO sg13g2_IOPadVdd]
set vss_body [lef_block $io_text MACRO sg13g2_IOPadVss]
set core_side [expr {$pad_height / 2}]
set vdd_pin [pad_pin_box $vdd_body vdd TopMetal2 $core_side]
set vss_pin [pad_pin_box $vss_body vss TopMetal1 $core_side]
set vdd_pin_width [expr {[lindex $vdd_pin 2] - [lindex $vdd_pin 0]}]
set vss_pin_width [expr {[lindex $vss_pin 2] - [lindex $vss_pin 0]}]
set vdd_pad_limit [expr {$vdd_pin_width * $current_density(TopMetal2) * 1e-3}]
set vss_pad_limit [expr {$vss_pin_width * $current_density(TopMetal1) * 1e-3}]
if {$pad_current > min($vdd_pad_limit, $vss_pad_limit)} {
  geometry_error [format "%.1f mA per supply pad exceeds the pad limit" [expr {$pad_current * 1e3}]]
}

# Size the TopMetal2 straps over the core, each fed from both ends and loaded along its length
set strap_width 10.0
set strap_pitch 200.0
set strap_current [expr {$core_current * $strap_pitch / $core_height}]
set strap_drop [expr {$strap_current * $sheet_resistance(TopMetal2) * $core_width / (8 * $strap_width)}]

# Add the pad straps, which carry a pad's share from its pin to the far ring
set pad_strap_length [expr {$pad_height - min([lindex $vdd_pin 1], [lindex $vss_pin 1]) + $ring_depth - $ring_core_offset}]
set pad_strap_drop [expr {$pad_current * $ring_resistance * $pad_strap_length / $ring_width}]
set chip_drop [expr {$ring_drop + $strap_drop + $pad_strap_drop}]
if {$chip_drop > 0.01 * $supply_voltage} {
  geometry_error [format "chip drop of %.2f mV is over 1%% of the supply" [expr {$chip_drop * 1e3}]]
}

# Report the geometry
puts [format "Core outline (%s): %.3f x %.3f um" $core_source $core_width $core_height]
puts [format "Top metals: TopMetal1 %.4f ohm/sq %.1f mA/um, TopMetal2 %.4f ohm/sq %.1f mA/um" \
  $sheet_resistance(TopMetal1) $current_density(TopMetal1) $sheet_resistance(TopMetal2) $current_density(TopMetal2)]
puts [format "Pad ring depth: %.1f um (seal %.1f, bond pad %.1f, pad %.1f)" $pad_ring_depth $seal_offset $bond_pad_size $pad_height]
puts [format "Core ring: width %.1f um, spacing %.1f um, offsets %.1f um (pad) and %.1f um (core), depth %.1f um" \
  $ring_width $ring_spacing $ring_pad_offset $ring_core_offset $ring_depth]
puts [format "Core current: %.1f mA (%.1f mW at %.2f V), %.2f mA per VDD pad" [expr {$core_current * 1e3}] \
  $core_power_mw $supply_voltage [expr {$pad_current * 1e3}]]
puts [format "Ring drop: %.2f mV over a %.1f um gap (limit %.2f mV)" [expr {$ring_drop * 1e3}] $worst_gap [expr {$ring_drop_limit * 1e3}]]
puts [format "Core straps: TopMetal2 %.1f um at %.1f um pitch, %.2f mV" $strap_width $strap_pitch [expr {$strap_drop * 1e3}]]
puts [format "Pad straps: %.1f um long, %.2f mV" $pad_strap_length [expr {$pad_strap_drop * 1e3}]]
puts [format "Chip drop: %.2f mV, %.2f%% of %.2f V" [expr {$chip_drop * 1e3}] [expr {100 * $chip_drop / $supply_voltage}] $supply_voltage]
puts [format "Supply pad limit: VDD %.0f mA (TopMetal2 %.1f um), VSS %.0f mA (TopMetal1 %.1f um)" \
  [expr {$vdd_pad_limit * 1e3}] $vdd_pin_width [expr {$vss_pad_limit * 1e3}] $vss_pin_width]
puts [format "Die from the core: %.1f x %.1f um, from the pad ring: %.1f x %.1f um" \
  $core_die_width $core_die_height $pad_die_width $pad_die_height]
puts [format "Die: %.1f x %.1f um" $die_width $die_height]
foreach edge $edges {
  puts [format "Pad pitch %-5s: %d pads at %.3f um" $edge $pad_count($edge) $pad_pitch($edge)]
}
