# Core global placement

set_thread_count 6

# Read the design and both corners
source [file join [file dirname [info script]] platform.tcl]
read_db $::env(IN_ODB)
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $stdcell_lib($corner)
  foreach lib $sram_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_sdc $::env(SDC)

# Free scan_en, so that repair buffers it like other nets
# The functional constraints hold it at 0, and repair leaves a constant net alone. test_mode
# stays at 0, since freeing it would time the scan returns into tx_data against the line clock.
unset_case_analysis [get_ports scan_en]

set db [ord::get_db]
set block [ord::get_db_block]

# Set wire parasitics from the kit's layer values
set_kit_wire_rc

# Hold the port registers at the core edge opposite their pins
# Each port's first register, and the scan mux with its functional register on an output, is
# fixed beside its pin during global placement, since timing alone would pull them toward the
# rotators. Detailed placement legalizes them afterwards.
set core [$block getCoreArea]
set anchors {}
proc is_register {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [$net getITerms]] > 2} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend cells $inst
    } elseif {[$bterm getIoType] eq "OUTPUT" && [[$inst getMaster] getName] eq "sg13g2_mux2_1"} {
      lappend cells $inst
      set data [[$inst findITerm A0] getNet]
      foreach source [$data getITerms] {
        if {[$source isOutputSignal] && [is_register [$source getInst]]} {
          lappend cells [$source getInst]
        }
      }
    }
  }
  if {![llength $cells]} {
    continue
  }
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set left [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set bottom [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    lappend anchors $inst
    if {[$pin xMin] <= [$core xMin] || [$pin xMax] >= [$core xMax]} {
      set x [expr {$x + ([$pin xMin] <= [$core xMin] ? $width : -$width)}]
    } else {
      set y [expr {$y + ([$pin yMin] <= [$core yMin] ? $height : -$height)}]
    }
  }
}
puts "Holding [llength $anchors] port cells at their pins"

# Place the cells
# Cells fill about a third of the free area, so a density of 0.6 keeps each unit together
# beside its SRAM pins instead of spreading it over the whole core. Routability-driven placement
# is left off, because its estimate is dominated by the SRAMs, which leave no vertical layer.
set start [clock seconds]
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1
puts "Global placement took [expr {[clock seconds] - $start}] s"

# Connect the supplies of the buffers that timing-driven placement kept
global_connect

# Release the port cells for legalization
foreach inst $anchors {
  $inst setPlacementStatus PLACED
}

# Check the placement
set grid [[$db getTech] getManufacturingGrid]
set problems 0
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    puts "unplaced instance [$inst getName]"
    incr problems
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr problems
    }
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro [$inst getName] lies outside the core"
    incr problems
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "macro [$inst getName] is off the manufacturing grid"
    incr problems
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    puts "macro [$inst getName] is not fixed"
    incr problems
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && \
        [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      puts "macro [$inst getName] overlaps [$other getName]"
      incr problems
    }
  }
}
if {$problems > 0} {
  error "global placement: $problems problems"
}

# Stitch the scan chains by location in a session of their own
set stitch_input [file rootname $::env(OUT_ODB)].unstitched.odb
write_db $stitch_input
set stitch_env [list IN_ODB=$stitch_input OUT_ODB=$::env(OUT_ODB)]
exec env {*}$stitch_env openroad -no_init -exit $::env(SCAN_STITCH) >@ stdout 2>@ stderr
puts "Scan chains stitched into $::env(OUT_ODB)"
