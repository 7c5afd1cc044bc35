# Core timing ECO on the routed database

# 14 threads: nothing else runs beside the core flow in make signoff, and detailed routing is most
# of its time (runs clean-6 and profile-2); the count is fixed so that a run repeats exactly
set_thread_count 14

# Write every line at once, so that the log shows a long stage's progress
fconfigure stdout -buffering line

# Read the design, both corners and both modes
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] slack.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] clocks.tcl]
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

# Estimate every net from placement, then read the extracted wires over the estimates
# Nets that the repair adds or changes are then estimated again, while the others keep their
# extracted wires. With the extraction alone, the repair timed new nets without wires: in run
# grt-ant-3 it left a sg13g2_buf_1 of its own driving 575 um into an SRAM data pin (1.34 ns of
# slew against 0.60) and a sg13g2_nand3_1 driving 801 um on the worst setup path.
estimate_parasitics -placement
extract_scenes $reports/${stage}_before
foreach scene $scenes {
  foreach kind {max min} {
    puts "$stage: before repair [slack_summary $scene $kind]"
  }
}

# Note each cell's master and location, to find what repair adds, resizes or moves
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Start incremental global routing, so that only the nets that the repair touches get new routes
# A full global route moved some clock nets far from the routes that the repair had timed: in run
# gate-1, clknet_3_1_0_u_egress_rotator.g_port[6].read_clock went from 0.235 to 0.496 pF, and its
# registers missed hold by 0.126 ns at the fast corner.
global_route -start_incremental

# Repair clock slew, slew and capacitance, setup, then hold, on the extracted wires
# Sign-off allows 150 ps of clock-pin slew at the typical corner, about 190 ps at the slow one.
# Setup keeps a margin for the wires of new and resized cells, which are timed on placement
# estimates until they are routed.
set start [clock seconds]
set_mode func
upsize_clock_drivers 0.17 $stage
buffer_clock_leaves 0.17 100 $stage
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
puts "$stage: [protect_port_paths 1] nets between ports kept free of hold delay"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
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
if {[catch {detailed_placement -max_displacement {1000 300}} message]} {
  puts "$stage: legalizing the new cells alone failed ($message), so every cell may move"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Count the nets on new, resized or moved cells
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr touched
  }
}
set new_cells [llength [lmap inst [$block getInsts] {expr {[info exists before([$inst getName])] ? [continue] : 1}}]]
puts "$stage: $new_cells new cells, $touched new, resized or moved"

# Route the nets of new, resized and moved cells globally, keeping every other net's global route
set start [clock seconds]
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
puts "$stage: global routing took [expr {[clock seconds] - $start}] s"

# Drop every signal wire, so that the router routes every net again along its global route
# Kept, the first detailed route's wires read wrongly to the router: at an off-grid port or SRAM
# pin as non-orthogonal (DRT-1010, such as tx_data[23]), elsewhere as some 200,000 violations in
# its first pass, and pins of unchanged cells beside a changed one lost their access points
# (DRT-1231, such as u_egress_rotator.g_port[5].buffer_q[5]/SCD).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Put jumpers and diodes on the new global routes that break the antenna rules, with every other
# cell locked
# In an incremental global route, the repair sees only the nets routed again; the others keep the
# jumpers of the global routing stage.
set start [clock seconds]
set locked [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
global_connect
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "$stage: antenna repair on the global routes took [expr {[clock seconds] - $start}] s"

# Route every net again
set start [clock seconds]
detailed_route -output_drc $reports/${stage}_drc.rpt -save_guide_updates -verbose 1
puts "$stage: routing took [expr {[clock seconds] - $start}] s"

# Repair the antennas that detailed routing left, moving only the diodes, in up to three rounds
# One round left 18 of 286 nets in run full-2: routing the diodes' nets again breaks the rule on
# some of them anew, so each round checks the wires that the last route left.
check_antennas -report_file $reports/${stage}_antennas_before.rpt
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

# Count what the router left
puts "$stage: [drt::detailed_route_num_drvs] violations left"
check_antennas -report_file $reports/${stage}_antennas.rpt
puts "$stage: [ant::antenna_violation_count] antenna violations"
check_placement -verbose -report_file_name $reports/${stage}_check_placement.rpt
report_design_area

# Slack on the new wires is reported by the next stage, from an extraction in a session of its own
# Extracted a second time in this session, the slow corner read -2.0 ns where a fresh session read
# -0.6 on the same database.
write_db $::env(OUT_ODB)
