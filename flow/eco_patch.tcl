# Core timing patch on the routed database

set_thread_count $::env(THREADS)

# Write every line at once, so that the log shows a long stage's progress
fconfigure stdout -buffering line

# Read the design, both corners and both modes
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

# Extract the routed wires
extract_scenes $reports/${stage}_before
foreach scene $scenes {
  foreach kind {max min} {
    puts "$stage: before repair [slack_summary $scene $kind]"
  }
}

# Note each cell's master and place, and each net's pins
foreach inst [$block getInsts] {
  set before_inst([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set before_net([$net getName]) [net_pins $net]
  }
}

# Buffer the scan enable tree
# Both modes hold scan_en by case analysis, so timing gives its pins no slew and repair_design
# never buffered its long nets. The case analysis is lifted for this one repair.
set start [clock seconds]
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
set_mode func
repair_design
set_mode func
set_case_analysis 0 [get_ports scan_en]
set_mode shift
set_case_analysis 1 [get_ports scan_en]
set_mode func
puts "$stage: scan enable and design repair took [expr {[clock seconds] - $start}] s"

# Repair setup, then hold, on the extracted wires
# New and resized cells are timed on estimated wires until they are routed, so both keep a margin.
set start [clock seconds]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
puts "$stage: [protect_port_paths 1] nets between ports kept free of hold delay"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
protect_port_paths 0
puts "$stage: timing repair took [expr {[clock seconds] - $start}] s"

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before_inst($name)] && [lindex $before_inst($name) 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement -max_displacement {500 100}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Drop the wires of every net whose pins changed or moved
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before_inst($name)] ||
      $before_inst($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    dict set changed_insts $name 1
  }
}
set dropped 0
set new_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![info exists before_net($name)] || $before_net($name) ne [net_pins $net]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
        set dirty 1
        break
      }
    }
  }
  if {!$dirty} {
    continue
  }
  if {![info exists before_net($name)]} {
    incr new_nets
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "$stage: [dict size $changed_insts] new, resized or moved cells, $new_nets new nets, wires of $dropped nets dropped"

# List the changed cells' outlines, whose held neighbours are released for routing
set channel [open $::env(CHANGED_CELLS) w]
foreach name [dict keys $changed_insts] {
  set box [[$block findInst $name] getBBox]
  puts $channel "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel

# Write the patched design, whose changed nets are left unrouted
write_def $::env(OUT_DEF)
write_db $::env(OUT_ODB)
