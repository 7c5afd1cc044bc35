# Scan flip-flop replacement

source [file join [file dirname [file normalize [info script]]] platform.tcl]

puts "scan_replace: reading $::env(IN_ODB)"
read_db $::env(IN_ODB)
read_liberty $stdcell_lib(slow)
foreach lib $sram_libs(slow) {
  read_liberty $lib
}
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
  error "scan_replace: the database has no scan_en port with a net"
}
set scan_en_net [$scan_en_port getNet]

# Refuse latches, which have no scan twin
set latches [all_registers -level_sensitive]
if {[llength $latches]} {
  error "scan_replace: [llength $latches] latches, such as [get_full_name [lindex $latches 0]], have no scan twin"
}

# Collect the flip-flops that are not scan flip-flops yet, leaving SRAMs and clock gates alone
set flops {}
foreach cell [all_registers -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match sg13g2_*lgcp_* $master] || [string match sg13g2_sdf* $master]} {
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_df} $master sg13g2_sdf]]
  if {$twin eq "NULL" || [$twin getName] eq $master} {
    error "scan_replace: [$inst getName] ($master) has no scan twin in the library"
  }
  lappend flops $inst $twin
}
if {![llength $flops]} {
  error "scan_replace: no flip-flop to replace"
}
puts "scan_replace: replacing [expr {[llength $flops] / 2}] flip-flops"

# Replace each flip-flop by its twin under the same name, with SCE on scan_en and SCD left for stitching
set replaced {}
foreach {inst twin} $flops {
  set name [$inst getName]
  set swap "[[$inst getMaster] getName] -> [$twin getName]"
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set group [$inst getGroup]
  set region [$inst getRegion]
  $inst rename "${name}__replaced"
  set scan_inst [odb::dbInst_create $block $twin $name]
  if {$scan_inst eq "NULL"} {
    error "scan_replace: could not create $name"
  }
  dict for {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en_net
  if {$status ne "NONE"} {
    $scan_inst setOrient $orientation
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  if {$region ne "NULL"} {
    $region addInst $scan_inst
  }
  odb::dbInst_destroy $inst
  dict incr replaced $swap
}
dict for {swap count} $replaced {
  puts "scan_replace: $count x $swap"
}

puts "scan_replace: writing $::env(OUT_ODB)"
write_db $::env(OUT_ODB)
