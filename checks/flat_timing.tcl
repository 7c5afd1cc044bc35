# Flat timing of the chip

fconfigure stdout -buffering line
set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)
puts "flat_timing: $mode mode, $corner corner, chip $::env(CHIP_NETLIST), core $::env(CORE_NETLIST)"

# Stop with a failure, never a pass, when an input is missing
proc fail {message} {
  puts "FAIL flat_timing $::mode $::corner: $message"
  set handle [open $::report w]
  puts $handle "FAIL flat_timing $::mode $::corner: $message"
  close $handle
  exit 1
}

source [file join [file dirname [info script]] read_chip.tcl]

# Sum the chip wiring of the nets that the partition drives
# The timer takes a net's parasitics from its driver's level, so these chip wires are not timed.
if {$chip_parasitics} {
  set handle [open $::env(CHIP_SPEF)]
  set left_out {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\*[0-9]+)\s+(\S+)$} $line -> index name]} {
      set spef_name($index) $name
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> net total]} {
      set current [list $net $total]
    } elseif {[regexp {^\*I\s+(\*[0-9]+):\S+\s+O} $line -> index] && [info exists spef_name($index)] && $spef_name($index) eq "u_core"} {
      lappend left_out [list [lindex $current 1] [expr {[info exists spef_name([lindex $current 0])] ? $spef_name([lindex $current 0]) : [lindex $current 0]}]]
    }
  }
  close $handle
  set left_out [lsort -real -decreasing -index 0 $left_out]
  if {[llength $left_out]} {
    set total 0.0
    foreach entry $left_out {
      set total [expr {$total + [lindex $entry 0]}]
    }
    puts [format "note: %d chip nets driven by u_core hold %.3f pF of chip wiring that this timing leaves out, the most on %s (%.3f pF)" \
      [llength $left_out] $total [lindex $left_out 0 1] [lindex $left_out 0 0]]
  }
}

# Check that every endpoint is constrained
sta::redirect_file_begin [file rootname $report].setup.txt
check_setup -verbose -unconstrained_endpoints
sta::redirect_file_end
set handle [open [file rootname $report].setup.txt]
set setup_text [string trim [read $handle]]
close $handle

# Find the worst setup and hold slack
set worst {}
foreach kind {max min} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    fail "no $kind path is timed"
  }
  set slack [get_property [lindex $paths 0] slack]
  set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
  set failing [llength [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  dict set worst $kind [list $slack $endpoint $failing]
}

# Write the worst paths
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > [file rootname $report].setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > [file rootname $report].hold_paths.rpt

# Judge the slack
set lines {}
set passed 1
foreach {kind name} {max setup min hold} {
  lassign [dict get $worst $kind] slack endpoint failing
  set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  if {$slack < 0} {
    set passed 0
  }
  lappend lines [format "%s flat_timing %s %s %s: worst slack %.3f ns at %s, %d endpoints failing" \
    $verdict $mode $corner $name $slack $endpoint $failing]
}
if {$setup_text ne ""} {
  set passed 0
  lappend lines "FAIL flat_timing $mode $corner: check_setup reports [llength [split $setup_text \n]] lines, see [file rootname $report].setup.txt"
}
set handle [open $report w]
foreach line $lines {
  puts $line
  puts $handle $line
}
close $handle

# Fail until the chip's own wires are extracted
if {!$chip_parasitics} {
  fail "chip parasitics $::env(CHIP_SPEF) are missing, so the slack above leaves out the chip's wires"
}
exit [expr {$passed ? 0 : 1}]
