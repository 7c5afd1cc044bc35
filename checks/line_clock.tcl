# Line-clock insertion at the port registers

fconfigure stdout -buffering line
set corner $::env(CORNER)
set report $::env(REPORT)
set insertion_limit 3.5
set level $::env(LEVEL)
puts "line_clock: $level level, $corner corner"

# Stop with a failure, never a pass, when an input is missing
proc fail {message} {
  puts "FAIL line_clock $::level $::corner: $message"
  set handle [open $::report w]
  puts $handle "FAIL line_clock $::level $::corner: $message"
  close $handle
  exit 1
}

# Read the core alone, or the flat chip so that the insertion counts from the pad
if {$::env(LEVEL) eq "chip"} {
  set ::env(MODE) func
  source [file join [file dirname [info script]] read_chip.tcl]
} else {
  foreach name {CORE_NETLIST CORE_SPEF CORE_SDC} {
    if {![file isfile $::env($name)]} {
      fail "input $name $::env($name) is missing"
    }
  }
  source [file join [file dirname [info script]] .. flow platform.tcl]
  if {![info exists stdcell_lib($corner)]} {
    fail "no Liberty for a corner named $corner"
  }
  read_liberty $stdcell_lib($corner)
  foreach lib $sram_libs($corner) {
    read_liberty $lib
  }
  read_verilog $::env(CORE_NETLIST)
  link_design serval_core
  set ::clock_tree_built 1
  read_sdc $::env(CORE_SDC)
  read_spef $::env(CORE_SPEF)
  report_parasitic_annotation
}

# Return the latest arrival of the rising clock edge at a pin in ns
proc arrival {pin} {
  sta::find_timing_cmd 0
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e9}]
}

# Collect every line_clk register clock pin
set line_pins [get_pins [all_registers -clock line_clk -clock_pins]]
if {![llength $line_pins]} {
  fail "no register is clocked by line_clk"
}
foreach pin $line_pins {
  set is_line([get_full_name $pin]) 1
}

# Find the line_clk registers behind every rx_ input and ahead of every tx_ output
# Each port must reach at least one, so a port that lost its register fails instead of dropping out.
set port_pins {}
set unmatched {}
foreach port [get_ports rx_*] {
  set found 0
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
      if {[info exists is_line([get_full_name $clock_pin])]} {
        lappend port_pins $clock_pin
        set found 1
      }
    }
  }
  if {!$found} {
    lappend unmatched [get_full_name $port]
  }
}
foreach port [get_ports tx_*] {
  set found 0
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[info exists is_line([get_full_name $pin])]} {
      lappend port_pins $pin
      set found 1
    }
  }
  if {!$found} {
    lappend unmatched [get_full_name $port]
  }
}
set rx_count [llength [get_ports rx_*]]
set tx_count [llength [get_ports tx_*]]
if {$rx_count == 0 || $tx_count == 0} {
  fail "the netlist has $rx_count rx_ and $tx_count tx_ ports"
}
if {[llength $unmatched]} {
  fail "[llength $unmatched] ports reach no line_clk register: [lrange $unmatched 0 7]"
}
set port_pins [lsort -unique $port_pins]

# Measure the arrivals
set total 0.0
foreach pin $line_pins {
  set total [expr {$total + [arrival $pin]}]
}
set mean [expr {$total / [llength $line_pins]}]
set entries [lsort -real -index 0 [lmap pin $port_pins {list [arrival $pin] [get_full_name $pin]}]]
set least [lindex $entries 0 0]
set greatest [lindex $entries end 0]
set port_total 0.0
foreach entry $entries {
  set port_total [expr {$port_total + [lindex $entry 0]}]
}
set port_mean [expr {$port_total / [llength $entries]}]

# Judge the insertion and print the spread
set verdict [expr {$greatest <= $insertion_limit ? "PASS" : "FAIL"}]
set origin [expr {$level eq "chip" ? "the line_clk pad" : "the line_clk pin"}]
set lines {}
lappend lines [format "%s line_clock %s %s: insertion from %s to %d port registers (%d rx_, %d tx_ ports) %.3f to %.3f ns, mean %.3f, limit %.2f ns" \
  $verdict $level $corner $origin [llength $entries] $rx_count $tx_count $least $greatest $port_mean $insertion_limit]
lappend lines [format "info line_clock %s %s: %d line_clk registers, mean arrival %.3f ns; port registers %+.3f to %+.3f ns from it (judged by sign-off's clocks check)" \
  $level $corner [llength $line_pins] $mean [expr {$least - $mean}] [expr {$greatest - $mean}]]
lappend lines [format "info line_clock %s %s: latest port register %s at %.3f ns, earliest %s at %.3f ns" \
  $level $corner [lindex $entries end 1] $greatest [lindex $entries 0 1] $least]
set handle [open $report w]
foreach line $lines {
  puts $line
  puts $handle $line
}
puts $handle "Port registers by arrival (ns):"
foreach entry [lreverse $entries] {
  puts $handle [format "%.3f %s" {*}$entry]
}
close $handle

# Fail at the chip until its own wires are extracted
if {$level eq "chip" && !$chip_parasitics} {
  fail "chip parasitics $::env(CHIP_SPEF) are missing, so the insertion above leaves out the chip's wires"
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
