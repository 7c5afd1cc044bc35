# Floorplan and scan targets of the placed core

read_db $::env(IN_ODB)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flow_dir [file dirname [file normalize [info script]]]

set passed 0
set failed 0
proc judge {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && \
    [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

puts "check_floorplan: reading $::env(IN_ODB)"

# Find the macros of the plan
set plan {
  bank0 {g_bank[0].u_bank.u_sram.u_macro MX west 0}
  bank1 {g_bank[1].u_bank.u_sram.u_macro MX east 0}
  bank2 {g_bank[2].u_bank.u_sram.u_macro R0 west 1}
  bank3 {g_bank[3].u_bank.u_sram.u_macro R0 east 1}
  bank4 {g_bank[4].u_bank.u_sram.u_macro MX west 3}
  bank5 {g_bank[5].u_bank.u_sram.u_macro MX east 3}
  bank6 {g_bank[6].u_bank.u_sram.u_macro R0 west 4}
  bank7 {g_bank[7].u_bank.u_sram.u_macro R0 east 4}
  conn  {u_header.u_conn_table.u_macro R0 west 2}
  queue {u_queue.u_queue_table.u_macro R0 east 2}
  desc  {u_queue.u_desc_table.u_macro MX east 2}
  link  {u_queue.u_link_table.u_macro MX east 2}
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set by_path([string map {\\ "" / .} [$inst getName]]) $inst
  }
}
set missing {}
foreach {role entry} $plan {
  set path [lindex $entry 0]
  if {[info exists by_path($path)]} {
    set sram($role) $by_path($path)
  } else {
    lappend missing $path
  }
}
judge macros [expr {![llength $missing] && [llength $macros] == 12}] \
  "[llength $macros] macros, missing: [expr {[llength $missing] ? $missing : {none}}]"
if {[llength $missing]} {
  puts "$passed passed, $failed failed"
  exit 1
}

# Check utilization of cells and macros over the core
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
set low 48.0
set high 56.0
judge utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of %.0f um2 (planned 52%%, band %.0f to %.0f%%)" $utilization $core_area $low $high]
set aspect [expr {double([$core dx]) / [$core dy]}]
judge core_shape [expr {$aspect > 0.95 && $aspect < 1.05}] \
  [format "%.2f x %.2f um" [microns [$core dx]] [microns [$core dy]]]

# Check macro orientations and the arrangement of columns and rows
set wrong {}
foreach {role entry} $plan {
  if {[$sram($role) getOrient] ne [lindex $entry 1]} {
    lappend wrong "$role [$sram($role) getOrient]"
  }
}
judge orientation [expr {![llength $wrong]}] \
  "banks 0/1/4/5 and the deep tables MX, the others R0; wrong: [expr {[llength $wrong] ? $wrong : {none}}]"
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set wrong {}
foreach {role entry} $plan {
  set box [$sram($role) getBBox]
  set side [expr {[$box xMax] <= $centre_x ? "west" : ([$box xMin] >= $centre_x ? "east" : "centre")}]
  if {$side ne [lindex $entry 2]} {
    lappend wrong "$role $side"
  }
  foreach {other next} $plan {
    if {[lindex $next 3] > [lindex $entry 3] && [[$sram($other) getBBox] yMax] > [$box yMin]} {
      lappend wrong "$other not below $role"
    }
  }
}
judge arrangement [expr {![llength $wrong]}] \
  "two columns either side of the street, spine between banks 2/3 and 4/5; wrong: [expr {[llength $wrong] ? $wrong : {none}}]"

# Check that the macros are legal
set grid [$tech getManufacturingGrid]
set wrong {}
foreach inst $macros {
  set box [box_list [$inst getBBox]]
  if {[lindex $box 0] < [$core xMin] || [lindex $box 1] < [$core yMin] || \
      [lindex $box 2] > [$core xMax] || [lindex $box 3] > [$core yMax]} {
    lappend wrong "[$inst getName] outside the core"
  }
  if {[lindex $box 0] % $grid || [lindex $box 1] % $grid} {
    lappend wrong "[$inst getName] off the grid"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend wrong "[$inst getName] not fixed"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [box_list [$other getBBox]]]} {
      lappend wrong "[$inst getName] overlaps [$other getName]"
    }
  }
}
judge macro_legality [expr {![llength $wrong]}] "inside the core, on the grid, fixed, apart; [llength $wrong] problems [lrange $wrong 0 3]"

# Check halos and that no row reaches into a macro's halo
set min_halo 10.0
set wrong {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend wrong "[$inst getName] has no halo"
    continue
  }
  foreach value [box_list $halo] {
    if {[microns $value] < $min_halo} {
      lappend wrong "[$inst getName] halo [microns $value] um"
    }
  }
  set box [box_list [$inst getBBox]]
  set keepout [list [expr {[lindex $box 0] - [$halo xMin]}] [expr {[lindex $box 1] - [$halo yMin]}] \
    [expr {[lindex $box 2] + [$halo xMax]}] [expr {[lindex $box 3] + [$halo yMax]}]]
  foreach row [$block getRows] {
    if {[overlaps [box_list [$row getBBox]] $keepout]} {
      lappend wrong "row [$row getName] under [$inst getName]"
    }
  }
}
judge halos [expr {![llength $wrong]}] "every macro keeps $min_halo um clear of rows; [llength $wrong] problems [lrange $wrong 0 3]"

# Check soft blockages over every channel between SRAM edges without pins
# An SRAM's pins lie on its bottom edge in R0 and on its top edge in MX.
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [box_list [$blockage getBBox]]
  }
}
set uncovered {}
set channels 0
# Gaps up to 200 um count as channels, wider than the widest street the floorplan draws
set street_width [expr {round(200.0 * $dbu)}]
foreach inst $macros {
  foreach other $macros {
    set a [$inst getBBox]
    set b [$other getBBox]
    set channel {}
    if {[$a xMax] < [$b xMin] && [$b xMin] - [$a xMax] <= $street_width} {
      set y0 [expr {max([$a yMin], [$b yMin])}]
      set y1 [expr {min([$a yMax], [$b yMax])}]
      if {$y1 > $y0} {
        set channel [list [$a xMax] $y0 [$b xMin] $y1]
      }
    }
    if {[$a yMax] < [$b yMin] && [$b yMin] - [$a yMax] <= $street_width && \
        [$inst getOrient] eq "R0" && [$other getOrient] eq "MX"} {
      set x0 [expr {max([$a xMin], [$b xMin])}]
      set x1 [expr {min([$a xMax], [$b xMax])}]
      if {$x1 > $x0} {
        set channel [list $x0 [$a yMax] $x1 [$b yMin]]
      }
    }
    if {$channel eq {}} {
      continue
    }
    incr channels
    set covered 0
    foreach box $soft {
      if {[lindex $box 0] <= [lindex $channel 0] && [lindex $box 1] <= [lindex $channel 1] && \
          [lindex $box 2] >= [lindex $channel 2] && [lindex $box 3] >= [lindex $channel 3]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend uncovered "[$inst getName] to [$other getName]"
    }
  }
}
judge keepouts [expr {$channels > 0 && ![llength $uncovered]}] \
  "$channels channels, [llength $soft] soft blockages; uncovered: [expr {[llength $uncovered] ? $uncovered : {none}}]"

# Check that every pin is on the edge facing its pad, in pad order
source $flow_dir/pad_order.tcl
set die [$block getDieArea]
set wrong {}
set checked 0
foreach edge {west south east north} {
  set previous ""
  foreach name $pad_order($edge) {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [lsearch {FIRM LOCKED PLACED} [[lindex $bpins 0] getPlacementStatus]] < 0} {
      lappend wrong "$name unplaced"
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    switch $edge {
      west  { set ok [expr {[$box xMin] == [$die xMin] && $layer eq "Metal3"}]; set along [expr {-[$box yMin]}] }
      east  { set ok [expr {[$box xMax] == [$die xMax] && $layer eq "Metal3"}]; set along [$box yMin] }
      south { set ok [expr {[$box yMin] == [$die yMin] && $layer eq "Metal2"}]; set along [$box xMin] }
      north { set ok [expr {[$box yMax] == [$die yMax] && $layer eq "Metal2"}]; set along [expr {-[$box xMin]}] }
    }
    if {!$ok} {
      lappend wrong "$name not on the $edge edge in [expr {$edge in {west east} ? {Metal3} : {Metal2}}]"
    }
    if {$previous ne "" && $along <= $previous} {
      lappend wrong "$name out of pad order"
    }
    set previous $along
    set position($name) [list [$box xMin] [$box yMin]]
    incr checked
  }
}
set enable [$block findBTerm spi_miso_en]
if {$enable ne "NULL" && [info exists position(spi_miso)]} {
  set box [lindex [[lindex [$enable getBPins] 0] getBoxes] 0]
  set distance [expr {abs([$box xMin] - [lindex $position(spi_miso) 0]) + abs([$box yMin] - [lindex $position(spi_miso) 1])}]
  if {[$box yMax] != [$die yMax] || $distance > 10 * $dbu} {
    lappend wrong "spi_miso_en not beside spi_miso"
  }
  incr checked
}
set signal_pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_layers [$bterm getName] [[$box getTechLayer] getName] 1
      }
    }
  } else {
    incr signal_pins
  }
}
judge pins [expr {$checked == $signal_pins && ![llength $wrong]}] \
  "$checked of $signal_pins signal pins; wrong: [expr {[llength $wrong] ? [lrange $wrong 0 5] : {none}}]"
set supply_ok [expr {[dict exists $supply_layers VDD] && [dict exists $supply_layers VSS]}]
dict for {net layers} $supply_layers {
  if {[dict keys $layers] ne "TopMetal1"} {
    set supply_ok 0
  }
}
judge supply_pins $supply_ok "VDD and VSS block pins on TopMetal1 only: [expr {[dict size $supply_layers] ? $supply_layers : {none}}]"

# Check the routing layers in the database and in the flow scripts
set top_signal [$tech findLayer Metal5]
set top_level [$top_signal getRoutingLevel]
set database_top [$block getMaxRoutingLayer]
set clock_top [$block getMaxLayerForClock]
set wrong {}
if {$database_top < 1 || $database_top > $top_level} {
  lappend wrong "database signal layers end at level $database_top"
}
if {$clock_top > $top_level} {
  lappend wrong "database clock layers end at level $clock_top"
}
foreach script [glob -nocomplain $flow_dir/*.tcl] {
  set handle [open $script]
  set text [read $handle]
  close $handle
  foreach {match range} [regexp -all -inline {set_routing_layers[^\n]*-(?:signal|clock)\s+(\S+)} $text] {
    set upper [lindex [split $range -] end]
    set layer [$tech findLayer $upper]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
      lappend wrong "[file tail $script] routes up to $upper"
    }
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend wrong "[$net getName] wired on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
judge routing_layers [expr {![llength $wrong]}] \
  "signal and clock layers up to Metal5 (database level $database_top); wrong: [expr {[llength $wrong] ? [lrange $wrong 0 3] : {none}}]"

# Check placement and supply connections
set unplaced 0
set floating 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr floating
    }
  }
}
judge placement [expr {$unplaced == 0 && $floating == 0}] \
  "$unplaced unplaced instances, $floating unconnected supply pins"

# Count scan chains
# The chains are counted twice: in the chain file, and as scan-mux returns driven by a flop.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set returns 0
foreach inst [$block getInsts] {
  if {![regexp {(^|\.)g_bit\[\d+\]\.u_mux$} [string map {\\ ""} [$inst getName]]]} {
    continue
  }
  set net [[$inst findITerm A1] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      incr returns
    }
  }
}
set chains_file $::env(CHAINS)
if {[file exists $chains_file]} {
  set handle [open $chains_file]
  set chains 0
  foreach line [split [read $handle] \n] {
    if {[string is integer -strict [lindex $line 0]]} {
      incr chains
    }
  }
  close $handle
  judge scan_chains [expr {$chains >= 1 && $chains <= 32 && $chains == $returns}] \
    "$chains chains in $chains_file, $returns scan-mux returns driven by a flop, at most 32"
} elseif {$scan_flops > 0} {
  judge scan_chains 0 "$scan_flops scan flops but no chain file $chains_file, so the scan stage left no record"
} else {
  judge scan_chains 0 "no scan flops and no chain file $chains_file: the scan stage has not run"
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
