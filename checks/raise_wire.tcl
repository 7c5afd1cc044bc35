# Chip database with one signal wire on TopMetal1

puts "raise_wire: reading $::env(IN_ODB)"
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set raised_layer [$tech findLayer TopMetal1]

# Stop without writing the database
proc stop {message} {
  puts "raise_wire: $message"
  exit 1
}

# Read a wire into a list of steps that the encoder can write back
# Patch offsets are read from the wire's own codes (opcode 14 and three operands), as the signal
# layer check does. The decoder repeats a branch's starting point, which the encoder takes from the
# junction, so that point is dropped.
proc read_steps {wire} {
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [lmap k {0 1 2 3} {$wire getData [expr {$index + $k}]}]
    }
  }
  set steps {}
  set branch 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$branch && $opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set branch 0
      continue
    }
    switch $opcode \
      $odb::dbWireDecoder_PATH {
        lappend steps [list path [$decoder getLayer] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]
        set branch 1
      } $odb::dbWireDecoder_POINT {
        lappend steps [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via [$decoder getTechVia] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_RECT {
        lappend steps [concat rect [lindex $patches 0]]
        set patches [lrange $patches 1 end]
      } $odb::dbWireDecoder_ITERM {
        lappend steps [list iterm [$decoder getITerm]]
      } $odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [$decoder getBTerm]]
      } default {
        return {}
      }
  }
  return $steps
}

# Find a straight Metal2 or Metal3 path of two points from which no branch starts
proc find_path {steps} {
  set branches [lmap step $steps {expr {[lindex $step 0] eq "junction" ? [lindex $step 1] : [continue]}}]
  for {set i 0} {$i + 3 <= [llength $steps]} {incr i} {
    lassign [lrange $steps $i [expr {$i + 3}]] start first second next
    if {[lindex $start 0] ne "path" || [[lindex $start 1] getName] ni {Metal2 Metal3}} {
      continue
    }
    if {[lindex $first 0] ne "point" || [lindex $second 0] ne "point"} {
      continue
    }
    if {$next ne "" && [lindex $next 0] ni {path junction}} {
      continue
    }
    if {[lindex $first 3] in $branches || [lindex $second 3] in $branches} {
      continue
    }
    return $i
  }
  return -1
}

# Pick the first such path in net order
set chosen ""
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set steps [read_steps [$net getWire]]
  if {![llength $steps]} {
    continue
  }
  set index [find_path $steps]
  if {$index >= 0} {
    set chosen $net
    break
  }
}
if {$chosen eq ""} {
  stop "no signal net has a straight Metal2 or Metal3 path to raise"
}

# Write the wire back with that path on TopMetal1
set start [lindex $steps $index]
set from [lrange [lindex $steps [expr {$index + 1}]] 1 2]
set to [lrange [lindex $steps [expr {$index + 2}]] 1 2]
lset steps $index 1 $raised_layer
set encoder [odb::dbWireEncoder]
$encoder begin [$chosen getWire]
foreach step $steps {
  set arguments [lrange $step 1 end]
  switch [lindex $step 0] {
    path - junction {$encoder newPath {*}$arguments}
    point {$encoder addPoint {*}[lrange $arguments 0 1]}
    point_ext {$encoder addPoint {*}[lrange $arguments 0 2]}
    tech_via {$encoder addTechVia [lindex $arguments 0]}
    rect {$encoder addRect {*}$arguments}
    iterm {$encoder addITerm {*}$arguments}
    bterm {$encoder addBTerm {*}$arguments}
  }
}
$encoder end

# Check the written wire
set written [read_steps [$chosen getWire]]
set raised [lmap step $written {expr {[lindex $step 0] eq "path" && [[lindex $step 1] getName] eq "TopMetal1" ? 1 : [continue]}}]
if {[llength $written] != [llength $steps] || [llength $raised] != 1} {
  stop "the wire of [$chosen getName] was not written back with one TopMetal1 path"
}
puts "raise_wire: net [$chosen getName], path from ($from) to ($to) moved from [[lindex $start 1] getName] to TopMetal1"
write_db $::env(OUT_ODB)
puts "raise_wire: wrote $::env(OUT_ODB)"
