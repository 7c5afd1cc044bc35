# Core utilization of the final database

fconfigure stdout -buffering line
set report $::env(REPORT)
set low 48.0
set high 56.0

# Stop with a failure, never a pass, when the input is missing or empty
proc fail {message} {
  puts "FAIL utilization: $message"
  set handle [open $::report w]
  puts $handle "FAIL $message"
  close $handle
  exit 1
}
if {![file isfile $::env(IN_ODB)]} {
  fail "database $::env(IN_ODB) is missing"
}
puts "utilization: reading $::env(IN_ODB)"
read_db $::env(IN_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(IN_ODB) holds no design"
}
set dbu [$block getDbUnitsPerMicron]

# Sum the areas by LEF class
# Fill and decap cells (CORE SPACER) fill whatever the logic leaves, and tap and end cells follow the
# rows, not the logic, so all of these are counted apart and left out of the figure.
set counted {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL BLOCK}
set physical {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT CORE_FEEDTHRU}
foreach type [concat $counted $physical] {
  set area($type) 0.0
  set count($type) 0
}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![info exists area($type)]} {
    lappend unknown "[$inst getName] ([$master getName], $type)"
    continue
  }
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
  set area($type) [expr {$area($type) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr count($type)
}
if {[llength $unknown]} {
  fail "[llength $unknown] instances of a class this check does not sort: [lrange $unknown 0 4]"
}

# Measure the core, the rows' extent
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0} {
  fail "the core area is empty"
}
set cell_area 0.0
set cell_count 0
foreach type {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL} {
  set cell_area [expr {$cell_area + $area($type)}]
  incr cell_count $count($type)
}
if {$cell_count == 0 || $count(BLOCK) == 0} {
  fail "$cell_count standard cells and $count(BLOCK) macros: the database is not the core's final one"
}
set utilization [expr {100.0 * ($cell_area + $area(BLOCK)) / $core_area}]

# Judge and report
set verdict [expr {$utilization >= $low && $utilization <= $high ? "PASS" : "FAIL"}]
set lines {}
lappend lines [format "core %.2f x %.2f um, %.0f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
lappend lines [format "standard cells %d, %.0f um2 (of which antenna diodes %d, %.0f um2)" \
  $cell_count $cell_area $count(CORE_ANTENNACELL) $area(CORE_ANTENNACELL)]
lappend lines [format "macros %d, %.0f um2" $count(BLOCK) $area(BLOCK)]
set end_cells 0
foreach type [lsearch -all -inline $physical ENDCAP*] {
  incr end_cells $count($type)
}
lappend lines [format "left out: fill and decap %d (%.0f um2), taps %d, end cells %d" $count(CORE_SPACER) $area(CORE_SPACER) \
  $count(CORE_WELLTAP) $end_cells]
lappend lines [format "%s %.2f%% of the core (planned 52%%, band %.0f to %.0f%%)" $verdict $utilization $low $high]
set handle [open $report w]
foreach line $lines {
  puts "utilization: $line"
  puts $handle $line
}
close $handle
exit [expr {$verdict eq "PASS" ? 0 : 1}]
