# Chip cell placement

set_thread_count $::env(CHIP_THREADS)
fconfigure stdout -buffering line

read_db $::env(IN_ODB)
set reports $::env(REPORTS)
file mkdir $reports

set block [ord::get_db_block]

# Read the slow corner's views and the functional constraints
source [file join [file dirname [info script]] platform.tcl]
read_liberty $stdcell_lib(slow)
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $::env(CORE_LIB)
read_sdc $::env(SDC)
set_kit_wire_rc

# Buffer the pad nets whose slew or load breaks a limit
# The package pins' nets join only pads and bond pads, so they stay as they are.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] eq "SIGNAL"} {
    [$bterm getNet] setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design

# Buffer the pad inputs that repair_design leaves over the slew limit
# It does not buffer nets under case analysis, such as test_mode, whose partition pin loads the
# pad with over 1 pF. A buffer beside the partition pin then drives the load in place of the pad.
with_output_to_variable slew_report {report_check_types -max_slew -violators}
set buffered 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)/p2c\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pad]} {
    continue
  }
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $pad/p2c]] -filter "direction == input"] {
    if {[get_name [get_cells -of_objects $load]] ne "u_core"} {
      continue
    }
    set pin [get_property $load lib_pin_name]
    set box [[[$block findInst u_core] findITerm $pin] getBBox]
    set name [string map {[ _ ] {}} $pin]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $load -buffer_name buffer_core_$name \
      -net_name core_$name -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    incr buffered
  }
}
set buffers [llength [get_cells -quiet -filter "ref_name =~ sg13g2_buf*"]]
puts "place: $buffers buffers, $buffered of them at partition inputs over the slew limit"

set core [$block findInst u_core]
set core_box [$core getBBox]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode getWidth]
set row_height [$diode getHeight]

# Return a frame position beside a point, on the outer or the inner side of the frame
# The frame is the band of rows around the partition. A point is taken to the edge that it lies
# farthest outside of, or, for a pin on the partition's edge, the edge that it lies on. Diodes on
# the inner side start 2.4 um out from the partition.
proc frame_spot {x y side} {
  global core_box diode_width row_height frame_box
  set left [$core_box xMin]
  set right [$core_box xMax]
  set bottom [$core_box yMin]
  set top [$core_box yMax]
  set gap 2400
  set outside [list [expr {$left - $x}] west [expr {$x - $right}] east [expr {$bottom - $y}] south [expr {$y - $top}] north]
  set edge [lindex [lsort -real -decreasing -stride 2 -index 0 $outside] 1]
  if {$side eq "inner"} {
    set depth $gap
  } elseif {$edge in {west east}} {
    set depth [expr {[$core_box xMin] - [$frame_box xMin] - $diode_width}]
  } else {
    set depth [expr {[$core_box yMin] - [$frame_box yMin] - $row_height}]
  }
  switch $edge {
    west  {return [list [expr {$left - $depth - $diode_width}] [expr {$y - $row_height / 2}]]}
    east  {return [list [expr {$right + $depth}] [expr {$y - $row_height / 2}]]}
    south {return [list [expr {$x - $diode_width / 2}] [expr {$bottom - $depth - $row_height}]]}
    north {return [list [expr {$x - $diode_width / 2}] [expr {$top + $depth}]]}
  }
}

# Find the frame's outline from its rows
set bounds {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$bounds eq {}} {
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $bounds x0 y0 x1 y1
  set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
set frame_box [odb::Rect x {*}$bounds]
puts [format "place: frame from (%.2f, %.2f) to (%.2f, %.2f) um" [expr {[$frame_box xMin] / 1000.0}] \
  [expr {[$frame_box yMin] / 1000.0}] [expr {[$frame_box xMax] / 1000.0}] [expr {[$frame_box yMax] / 1000.0}]]

proc add_diode {name net x y} {
  global block diode
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Protect the gates behind the partition's inputs
# The chip's antenna check sees only the chip's own wires, while the gates inside the partition
# collect the charge of the partition's wires on the same net too, so each input pin gets a diode.
set inputs 0
set outputs 0
foreach iterm [$core getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pin [string map {[ _ ] {}} [[$iterm getMTerm] getName]]
  if {[$iterm isInputSignal]} {
    lassign [pin_centre $iterm] x y
    add_diode antenna_core_$pin $net {*}[frame_spot $x $y inner]
    incr inputs
  } elseif {[$iterm isOutputSignal]} {
    # Protect the pad gates that the partition drives, at the pad's pin
    foreach load [$net getITerms] {
      if {[$load getInst] eq $core || ![$load isInputSignal]} {
        continue
      }
      lassign [pin_centre $load] x y
      add_diode antenna_pad_$pin $net {*}[frame_spot $x $y outer]
      incr outputs
    }
  }
}
puts "place: $inputs diodes at the partition's inputs, $outputs at the pad inputs that it drives"

# Legalize and join the supplies
detailed_placement
global_connect
check_placement -verbose -report_file_name $reports/place_check_placement.rpt

# Report the pad nets' slew after buffering
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -violators > $reports/place_electrical.rpt
with_output_to_variable slew_report {report_check_types -max_slew -violators}
set inside [regexp -all -line {^\S+/(p2c|c2p|c2p_en|A|X)\s.*\(VIOLATED\)} $slew_report]
puts "place: $inside slew violations on the chip's own nets, the board-side pad pins aside"

# Report how far each diode lies from its pin
set worst 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $diode} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  set box [$inst getBBox]
  set nearest ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [pin_centre $iterm] x y
    set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set worst [expr {max($worst, $nearest)}]
}
puts [format "place: every diode lies within %.1f um of a pin of its net" [expr {$worst / 1000.0}]]

write_db $::env(OUT_ODB)
