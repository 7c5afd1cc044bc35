# Chip signal layers

fconfigure stdout -buffering line
set report $::env(REPORT)
set top_signal_layer Metal5
set shown 10
set lines {}

# Stop with a failure, never a pass, when the input is missing or cannot be judged
proc fail {message} {
  puts "signal_layers: FAIL $message"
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
  puts "signal_layers: $line"
}

# Read the routed chip
if {![file isfile $::env(CHIP_ODB)]} {
  fail "chip database $::env(CHIP_ODB) is missing"
}
note "reading $::env(CHIP_ODB)"
read_db $::env(CHIP_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(CHIP_ODB) holds no design"
}
set tech [ord::get_db_tech]
set top_layer [$tech findLayer $top_signal_layer]
if {$top_layer eq "NULL"} {
  fail "the technology has no layer $top_signal_layer"
}
set top_number [$top_layer getNumber]
set bottom_number [[$tech findRoutingLayer 1] getNumber]
set layer_names {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getNumber] >= $bottom_number} {
    lappend layer_names [$layer getName]
    set above([$layer getName]) [expr {[$layer getNumber] > $top_number}]
  }
}

# Collect the pad ring cells and bond pads, whose own shapes and port pins may reach TopMetal2
set exempt {}
set pad_cells 0
set bond_pads 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match PAD* $type]} {
    incr pad_cells
  } elseif {$type eq "COVER"} {
    incr bond_pads
  } else {
    continue
  }
  set box [$inst getBBox]
  lappend exempt [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$pad_cells == 0 || $bond_pads == 0} {
  fail "$pad_cells pad ring cells and $bond_pads bond pads: the database is not the chip's"
}
note "$pad_cells pad ring cells and $bond_pads bond pads, whose outlines are exempt"

# Tell whether a box lies wholly inside one of those outlines
proc exempt_box {x0 y0 x1 y1} {
  foreach box $::exempt {
    lassign $box a0 b0 a1 b1
    if {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} {
      return 1
    }
  }
  return 0
}

# Judge one shape of a net
# A via counts on its cut layer and is judged by every layer it touches.
proc add_shape {net kind layer touched x0 y0 x1 y1} {
  dict incr ::shapes($layer) $kind
  dict set ::layer_nets($layer) $net 1
  set high [lmap name $touched {expr {$::above($name) ? $name : [continue]}}]
  if {![llength $high]} {
    return
  }
  if {[exempt_box $x0 $y0 $x1 $y1]} {
    incr ::exempted($layer)
    return
  }
  set units [$::block getDbUnitsPerMicron]
  lappend ::offences [format "%s %s on %s at (%.3f, %.3f) to (%.3f, %.3f)" $net $kind $layer \
    [expr {double($x0) / $units}] [expr {double($y0) / $units}] [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
  dict set ::offending_nets $net 1
}

# Name a via's layers and its cut layer
proc via_layers {via} {
  return [lsort -unique [lmap box [$via getBoxes] {[$box getTechLayer] getName}]]
}

proc via_cut {via} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      return [[$box getTechLayer] getName]
    }
  }
  return [[$via getBottomLayer] getName]
}

# Judge a via placed at a wire's point
proc add_via {net via x y} {
  set boxes [$via getBoxes]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  add_shape $net via [via_cut $via] [via_layers $via] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
}

# Start the counts of every layer
foreach name $layer_names {
  set shapes($name) {}
  set layer_nets($name) {}
  set exempted($name) 0
}
set offences {}
set offending_nets {}

# Walk every signal net's routed wire, special wiring and port pins
set signal_nets 0
set routed_nets 0
set special_nets 0
set abutted_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    # Find the patches in the wire's own codes, since the decoder gives no patch box to Tcl
    # A patch is opcode 14, followed by three operands (opcode 11) that hold its offsets from the point.
    set patches {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      if {([$wire getOpcode $index] & 31) == 14} {
        set offsets {}
        for {set k 0} {$k < 4} {incr k} {
          if {$k > 0 && ([$wire getOpcode [expr {$index + $k}]] & 31) != 11} {
            fail "the patch at code $index of net $name cannot be read"
          }
          lappend offsets [$wire getData [expr {$index + $k}]]
        }
        lappend patches $offsets
      }
    }

    # Decode the wire into segments, vias and patches
    # The decoder repeats a branch's starting point, so every path starts afresh.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    set patch 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch $opcode \
        $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
          set layer [$decoder getLayer]
          set last ""
        } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
          lassign [$decoder getPoint] x y
          if {$last ne ""} {
            lassign $last x_last y_last
            set half [expr {[$layer getWidth] / 2}]
            add_shape $name wire [$layer getName] [list [$layer getName]] \
              [expr {min($x, $x_last) - $half}] [expr {min($y, $y_last) - $half}] \
              [expr {max($x, $x_last) + $half}] [expr {max($y, $y_last) + $half}]
          }
          set last [list $x $y]
        } $odb::dbWireDecoder_TECH_VIA - $odb::dbWireDecoder_VIA {
          set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
          add_via $name $via {*}$last
          set layer [$decoder getLayer]
        } $odb::dbWireDecoder_RECT {
          if {$patch >= [llength $patches]} {
            fail "net $name has more patches than its codes hold"
          }
          lassign [lindex $patches $patch] dx0 dy0 dx1 dy1
          incr patch
          lassign $last x y
          add_shape $name patch [$layer getName] [list [$layer getName]] \
            [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]
        }
    }
  }

  # Add the special wiring and the port pins
  if {[llength [$net getSWires]]} {
    incr special_nets
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        add_shape $name "special via" [via_cut $via] [via_layers $via] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      } else {
        set layer [[$box getTechLayer] getName]
        add_shape $name "special wire" $layer [list $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        add_shape $name port $layer [list $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }

  # Tell a net that its pad and bond pad join by abutment from one left unrouted
  if {$wire eq "NULL" && ![llength [$net getSWires]]} {
    set ring_only 1
    foreach iterm [$net getITerms] {
      set type [[[$iterm getInst] getMaster] getType]
      if {![string match PAD* $type] && $type ne "COVER"} {
        set ring_only 0
      }
    }
    if {$ring_only} {
      incr abutted_nets
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
  }
}
note "$signal_nets signal nets: $routed_nets with routed wires, $special_nets with special wiring, $abutted_nets joined by abutment in the pad ring"
if {$routed_nets == 0} {
  fail "no signal net has a routed wire: the database is not routed"
}
if {[llength $unrouted]} {
  fail "[llength $unrouted] signal nets are not routed, so their layers cannot be judged: [lrange $unrouted 0 [expr {$shown - 1}]]"
}

# Report the shapes per layer
note [format "%-10s %6s %8s %8s %8s %8s %8s %8s" layer nets wires patches vias special ports exempt]
foreach name $layer_names {
  set counts $shapes($name)
  set row {}
  foreach kind {wire patch via special} {
    set total 0
    dict for {key value} $counts {
      if {$key eq $kind || ($kind eq "special" && [string match "special*" $key])} {
        incr total $value
      }
    }
    lappend row $total
  }
  lappend row [expr {[dict exists $counts port] ? [dict get $counts port] : 0}]
  note [format "%-10s %6d %8d %8d %8d %8d %8d %8d" $name [dict size $layer_nets($name)] {*}$row $exempted($name)]
}

# Judge
set verdict [expr {[llength $offences] ? "FAIL" : "PASS"}]
foreach offence [lrange $offences 0 [expr {$shown - 1}]] {
  note "  $offence"
}
if {[llength $offences] > $shown} {
  note "  and [expr {[llength $offences] - $shown}] more"
}
proc counted {count word} {
  return [expr {$count == 1 ? "1 $word" : "$count ${word}s"}]
}
note [format "%s %s of %s above %s outside the pad ring and bond pads%s" $verdict [counted [llength $offences] "signal shape"] \
  [counted [dict size $offending_nets] net] $top_signal_layer \
  [expr {[dict size $offending_nets] ? ": [lsort [dict keys $offending_nets]]" : ""}]]
set handle [open $report w]
foreach line $lines {
  puts $handle $line
}
close $handle
exit [expr {$verdict eq "PASS" ? 0 : 1}]
