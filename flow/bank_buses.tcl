# Bank bus timing at one corner

fconfigure stdout -buffering line
set_thread_count 2
source [file join [file dirname [info script]] platform.tcl]
set corner $::env(CORNER)

proc bus_error {message} {
  puts "BANK BUSES ERROR: $message"
  exit 1
}

# Read the routed partition with the corner's views and parasitics
read_db $::env(IN_ODB)
read_liberty $stdcell_lib($corner)
foreach lib $sram_libs($corner) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
puts "bank_buses: $corner corner, reading $::env(SPEF)"
read_spef $::env(SPEF)

# Time every segment from its start registers to its end pins
set segments {}
source $::env(SEGMENTS)
set out [open $::env(OUT_TSV) w]
puts $out "bank\tkind\tsegment\tsetup_ns\tsetup_endpoint\thold_ns\thold_endpoint"
foreach segment $segments {
  lassign $segment bank kind number from_names to_names
  set from [get_cells -quiet $from_names]
  set to [get_pins -quiet $to_names]
  if {[llength $from] != [llength $from_names] || [llength $to] != [llength $to_names]} {
    bus_error "bank $bank $kind segment $number: found [llength $from] of [llength $from_names] registers and [llength $to] of [llength $to_names] pins"
  }
  set fields [list $bank $kind $number]
  foreach delay {max min} {
    set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      bus_error "bank $bank $kind segment $number: no $delay path is timed"
    }
    set path [lindex $paths 0]
    lappend fields [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
  }
  puts $out [join $fields \t]
  puts "bank_buses: bank $bank $kind segment $number: setup [lindex $fields 3] ns, hold [lindex $fields 5] ns"
}
close $out
puts "bank_buses: wrote $::env(OUT_TSV)"
