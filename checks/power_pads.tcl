# Supply pad and core ring current

package require json
fconfigure stdout -buffering line
set report $::env(REPORT)
set supply_voltage 1.2
set lines {}

# Stop with a failure, never a pass, when an input is missing
proc fail {message} {
  puts "FAIL power_pads: $message"
  set handle [open $::report w]
  foreach line $::lines {
    puts $handle $line
  }
  puts $handle "FAIL $message"
  close $handle
  exit 1
}

proc note {line} {
  lappend ::lines $line
  puts "power_pads: $line"
}

# Read a sign-off report, or return an empty dict when there is none
proc read_report {path} {
  if {![file isfile $path]} {
    return {}
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {[catch {json::json2dict $text} report]} {
    fail "$path is not readable JSON"
  }
  return $report
}

# Take the workload power from the core's sign-off run
# The power is signoff's at the typical corner, so the current is taken at its 1.2 V.
set core_report [read_report $::env(CORE_REPORT)]
if {![dict size $core_report]} {
  fail "no sign-off report $::env(CORE_REPORT): run signoff on the core with the power check to give the workload power"
}
if {![dict exists $core_report checks power status] || [dict get $core_report checks power status] ne "pass"} {
  fail "$::env(CORE_REPORT) has no passed power check, so it gives no workload power"
}
if {![dict exists $core_report figures power_mw]} {
  fail "$::env(CORE_REPORT) has no power_mw figure"
}
set power_mw [dict get $core_report figures power_mw]
note [format "workload power %.2f mW from %s (verdict %s)" $power_mw $::env(CORE_REPORT) [dict get $core_report verdict]]

# Read the current density of every layer from the technology LEF
source [file join [file dirname [info script]] .. flow platform.tcl]
set handle [open $tech_lef]
set layer ""
foreach line [split [read $handle] \n] {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^END\s+(\S+)} $line]} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)} $line -> value]} {
    set density($layer) $value
  }
}
close $handle
foreach layer {TopMetal1 TopMetal2 TopVia2} {
  if {![info exists density($layer)]} {
    fail "$tech_lef gives no DCCURRENTDENSITY for $layer"
  }
}

# Read the chip's layout
if {![file isfile $::env(CHIP_ODB)]} {
  fail "chip database $::env(CHIP_ODB) is missing"
}
read_db $::env(CHIP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set partition [$block findInst u_core]
if {$partition eq "NULL"} {
  fail "$::env(CHIP_ODB) has no instance u_core"
}
set partition_box [$partition getBBox]

proc overlaps {a b} {
  return [expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}]
}

# Count the core supply pads against the package's pad order
source [file join [file dirname [info script]] .. flow pad_order.tcl]
set pads {}
foreach {net master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  set planned 0
  foreach edge {west south east north} {
    incr planned [llength [lsearch -all -exact $pad_order($edge) $net]]
  }
  set found [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]}}]
  if {![llength $found] || [llength $found] != $planned} {
    fail "[llength $found] $master pads in the layout, $planned $net pads in the pad order"
  }
  set pad_count($net) [llength $found]
  foreach inst $found {
    lappend pads [list $inst $net]
  }
}
set core_current_ma [expr {$power_mw / $supply_voltage}]
note [format "core current %.2f mA at %.2f V; %d VDD and %d VSS core pads, %.2f mA and %.2f mA each if shared evenly" \
  $core_current_ma $supply_voltage $pad_count(VDD) $pad_count(VSS) \
  [expr {$core_current_ma / $pad_count(VDD)}] [expr {$core_current_ma / $pad_count(VSS)}]]

# Sort each supply net's wires into the ring and the pad straps
# Cell rails and fill carry no pad current, and the straps over the partition are the grid's.
foreach net {VDD VSS} {
  set ring($net) {}
  set loose($net) {}
  set vias($net) {}
  set net_object [$block findNet $net]
  if {$net_object eq "NULL"} {
    fail "the chip has no $net net"
  }
  foreach swire [$net_object getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend vias($net) $box
      } elseif {[$box getWireShapeType] eq "RING"} {
        lappend ring($net) $box
      } elseif {[$box getWireShapeType] eq "STRIPE" && ![overlaps $box $partition_box]} {
        lappend loose($net) $box
      }
    }
  }
  if {![llength $ring($net)]} {
    fail "no $net core ring found around the partition"
  }
}

# Follow each pad's strap from the pad to the ring
set worst_margin 1e9
set smallest_limit 1e9
set table {}
foreach entry $pads {
  lassign $entry inst net
  set pad_box [$inst getBBox]
  set horizontal [expr {[$pad_box xMax] <= [$partition_box xMin] || [$pad_box xMin] >= [$partition_box xMax]}]
  set chain [lmap box $loose($net) {expr {[overlaps $box $pad_box] ? $box : [continue]}}]
  if {![llength $chain]} {
    fail "no strap leaves [$inst getName]"
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach box $loose($net) {
      if {[lsearch -exact $chain $box] < 0 && [llength [lmap link $chain {expr {[overlaps $box $link] ? 1 : [continue]}}]]} {
        lappend chain $box
        set grown 1
      }
    }
  }
  set reaches_ring 0
  foreach box $chain {
    foreach ring_box $ring($net) {
      if {[overlaps $box $ring_box]} {
        set reaches_ring 1
      }
    }
  }
  if {!$reaches_ring} {
    fail "the strap of [$inst getName] does not reach the $net ring"
  }

  # Take the narrowest strap section across the current's direction
  set strap_limit 1e9
  set strap_layer ""
  foreach box $chain {
    set layer [[$box getTechLayer] getName]
    set width [expr {($horizontal ? [$box getDY] : [$box getDX]) / double($dbu)}]
    set limit [expr {$width * $density($layer)}]
    if {$limit < $strap_limit} {
      set strap_limit $limit
      set strap_text [format "%s %.1f um" $layer $width]
    }
    if {[overlaps $box $pad_box]} {
      set strap_layer $layer
    }
  }

  # Take the pad's core-side pin on the layer that the strap joins
  set pin_width 0.0
  set pin_name [string tolower $net]
  set mterm [[$inst getMaster] findMTerm $pin_name]
  if {$mterm eq "NULL"} {
    fail "[$inst getMaster] has no pin $pin_name"
  }
  set half_height [expr {[[$inst getMaster] getHeight] / 2}]
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] ne "NULL" && [[$geometry getTechLayer] getName] eq $strap_layer && [$geometry yMin] >= $half_height} {
        set pin_width [expr {max($pin_width, [$geometry getDX] / double($dbu))}]
      }
    }
  }
  if {$pin_width <= 0} {
    fail "[$inst getName] has no core-side $pin_name pin on $strap_layer"
  }
  set pin_limit [expr {$pin_width * $density($strap_layer)}]

  # Take the smallest via array between the strap's and the ring's layers
  set path_layers [lsort -unique [lmap box [concat $chain $ring($net)] {[$box getTechLayer] getName}]]
  set via_limit 1e9
  set via_text "none"
  foreach via $vias($net) {
    if {![llength [lmap box $chain {expr {[overlaps $via $box] ? 1 : [continue]}}]]} {
      continue
    }
    set block_via [$via getBlockVia]
    if {$block_via eq "NULL" || ![$block_via hasParams]} {
      fail "a via on the strap of [$inst getName] has no cut array to count"
    }
    set params [$block_via getViaParams]
    if {[lsearch -exact $path_layers [[$params getBottomLayer] getName]] < 0 || [lsearch -exact $path_layers [[$params getTopLayer] getName]] < 0} {
      continue
    }
    set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
    set cut_layer [[$params getCutLayer] getName]
    if {![info exists density($cut_layer)]} {
      fail "$tech_lef gives no DCCURRENTDENSITY for $cut_layer"
    }
    # The technology LEF's cut figure is the process specification's current per via
    set limit [expr {$cuts * $density($cut_layer)}]
    if {$limit < $via_limit} {
      set via_limit $limit
      set via_text "$cuts $cut_layer cuts"
    }
  }

  set current [expr {$core_current_ma / $pad_count($net)}]
  set limit [expr {min($pin_limit, $strap_limit, $via_limit)}]
  set smallest_limit [expr {min($smallest_limit, $limit)}]
  set margin [expr {$limit / $current}]
  set worst_margin [expr {min($worst_margin, $margin)}]
  lappend table [format "%-18s %-4s %7.2f mA  pin %s %.1f um %6.0f mA  strap %s %6.0f mA  vias %s %6.0f mA  margin %.1fx" \
    [$inst getName] $net $current $strap_layer $pin_width $pin_limit $strap_text $strap_limit $via_text \
    [expr {$via_limit < 1e9 ? $via_limit : 0}] $margin]
}
foreach line $table {
  note $line
}
note [format "one pad alone would carry %.2f mA, against the smallest pad limit of %.0f mA" $core_current_ma $smallest_limit]

# Hold the ring to a pad's whole current in one direction
set ring_margin 1e9
foreach net {VDD VSS} {
  set narrowest 1e9
  foreach box $ring($net) {
    set layer [[$box getTechLayer] getName]
    set width [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
    set limit [expr {$width * $density($layer)}]
    if {$limit < $narrowest} {
      set narrowest $limit
      set ring_text [format "%s %.1f um" $layer $width]
    }
  }
  set current [expr {$core_current_ma / $pad_count($net)}]
  set ring_margin [expr {min($ring_margin, $narrowest / $current)}]
  note [format "%s ring: narrowest %s carries %.0f mA against %.2f mA, margin %.1fx" $net $ring_text $narrowest $current [expr {$narrowest / $current}]]
}

# Print sign-off's drop figures beside these
set chip_report [read_report $::env(CHIP_REPORT)]
foreach {level data} [list core $core_report chip $chip_report] {
  if {[dict exists $data figures ir_drop_pct]} {
    note [format "static drop by sign-off, %s: %.3f%%" $level [dict get $data figures ir_drop_pct]]
  } else {
    note "static drop by sign-off, $level: no figure in [expr {[dict size $data] ? $::env([string toupper $level]_REPORT) : {a missing report}}]"
  }
}

set verdict [expr {$worst_margin >= 1 && $ring_margin >= 1 ? "PASS" : "FAIL"}]
note [format "%s supply pads and ring within their DC current limits: worst pad margin %.1fx, ring margin %.1fx" $verdict $worst_margin $ring_margin]
set handle [open $report w]
foreach line $lines {
  puts $handle $line
}
close $handle
exit [expr {$verdict eq "PASS" ? 0 : 1}]
