# Core partition abstract and timing view

set_thread_count 4
fconfigure stdout -buffering line

source [file join [file dirname [info script]] platform.tcl]
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/sdc

proc abstract_error {message} {
  puts "ABSTRACT ERROR: $message"
  exit 1
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Copy the mode's SDC without a driving cell on the clock ports
# write_timing_model counts the clock port's driving cell into every arc, which the chip then counts
# a second time behind its own clock pad.
set sdc_files [split $::env(SDC_FILES)]
set func_sdc [lindex $sdc_files 0]
foreach sdc $sdc_files {
  set text [read_text $sdc]
  set count [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]\s*$} $text {\1[all_inputs -no_clocks]} text]
  if {[string match *common* [file tail $sdc]] && $count != 1} {
    abstract_error "expected one set_driving_cell on all inputs in $sdc, found $count"
  }
  write_text $out_dir/sdc/[file tail $sdc] $text
}

# Read the routed partition at one corner
read_db $::env(IN_ODB)
read_liberty $stdcell_lib($corner)
foreach lib $sram_libs($corner) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $out_dir/sdc/[file tail $func_sdc]
puts "abstract: reading $::env(SPEF)"
read_spef $::env(SPEF)

# Report the slack that the view is taken from
report_worst_slack -max
report_worst_slack -min

# Write the timing view
set block [ord::get_db_block]
set design [$block getName]
set lib_file $out_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file

# Drop the supply ports, which the view lists as plain inputs without arcs
set lib_text [read_text $lib_file]
foreach net {VDD VSS} {
  set pattern "\n\\s*pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0.\]+;\\s*\\}"
  if {[regsub $pattern $lib_text "" lib_text] != 1} {
    abstract_error "$lib_file: no plain pin $net to drop"
  }
}
write_text $lib_file $lib_text
puts "abstract: wrote $lib_file"

# Check that the view has every signal port of the partition, and no other pin
# The bits of a bus stand as pins of their own inside its group, so the groups are not counted.
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {SIGNAL CLOCK}} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort $ports]
proc check_pins {what pins ports} {
  set missing [lmap port $ports {expr {$port in $pins ? [continue] : $port}}]
  set extra [lmap pin $pins {expr {$pin in $ports ? [continue] : $pin}}]
  if {[llength $missing] || [llength $extra]} {
    abstract_error "$what: [llength $missing] ports missing ([lrange $missing 0 4]), [llength $extra] pins extra ([lrange $extra 0 4])"
  }
  puts "abstract: $what has the [llength $ports] signal ports"
}
set lib_pins {}
foreach {match name} [regexp -all -inline {\n\s*pin\s*\(\s*"?([^)"]+)"?\s*\)} [read_text $lib_file]] {
  lappend lib_pins $name
}
check_pins $lib_file [lsort $lib_pins] $ports

# Write the physical abstract once, from the slow session
if {[info exists ::env(OUT_LEF)] && $::env(OUT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)

  # Drop the TopMetal1 obstruction, so that the chip's straps may join the supply pins under it
  # The partition routes its signals on Metal2 to Metal5, and its SRAMs stop at Metal4, so TopMetal1
  # holds only the VDD and VSS stripes, which the abstract lists as pins.
  set lef_text [read_text $::env(OUT_LEF)]
  if {[regsub {\n\s*LAYER TopMetal1 ;\n\s*RECT [^;]*;(?=\n\s*END\n)} $lef_text "" lef_text] != 1} {
    abstract_error "$::env(OUT_LEF): no single TopMetal1 obstruction at the end of OBS"
  }

  # Give each pin the antenna area behind it
  # The abstract carries no antenna values, so the chip's check would have nothing to judge. An
  # input gets the gate area of every cell pin that its net drives inside the partition, and an
  # output the diffusion area of its driver, both from the cells' and SRAMs' own LEFs.
  foreach lef [concat [list $stdcell_lef] $sram_lefs] {
    set master ""
    set pin ""
    foreach line [split [read_text $lef] "\n"] {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
        set pin ""
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind area]} {
        set key "$master $pin $kind"
        set antenna($key) [expr {[info exists antenna($key)] ? max($antenna($key), $area) : $area}]
      }
    }
  }
  set pin_blocks {}
  set marked 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set kind [expr {[$bterm getIoType] eq "INPUT" ? "GATE" : "DIFF"}]
    set total 0.0
    foreach iterm [[$bterm getNet] getITerms] {
      set key "[[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] $kind"
      if {($kind eq "GATE" && [$iterm isInputSignal] || $kind eq "DIFF" && [$iterm isOutputSignal]) && [info exists antenna($key)]} {
        set total [expr {$total + $antenna($key)}]
      }
    }
    if {$total == 0.0} {
      abstract_error "port [$bterm getName] reaches no cell pin with an antenna area"
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set name [string map {[ \\[ ] \\]} [$bterm getName]]
    set pattern "(\n  PIN $name\n    DIRECTION \[A-Z\]+ ;\n    USE \[A-Z\]+ ;\n)"
    set values [format "    ANTENNAMODEL OXIDE1 ;\n    ANTENNA%sAREA %.4f LAYER %s ;\n" $kind $total $layer]
    if {[regsub $pattern $lef_text "\\1$values" lef_text] != 1} {
      abstract_error "$::env(OUT_LEF): no pin block for [$bterm getName]"
    }
    incr marked
  }
  puts "abstract: gave antenna areas to $marked pins"

  write_text $::env(OUT_LEF) $lef_text
  puts "abstract: wrote $::env(OUT_LEF)"
}

# Check the abstract's pins and their directions against the partition's ports
if {[info exists ::env(CHECK_LEF)] && $::env(CHECK_LEF) ne ""} {
  set lef_pins {}
  set pin ""
  foreach line [split [read_text $::env(CHECK_LEF)] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      set use($pin) SIGNAL
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
      set pin_direction($pin) $direction
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> kind]} {
      set use($pin) $kind
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $pin} {
      if {$use($pin) in {POWER GROUND}} {
        set supply($pin) $use($pin)
      } else {
        set bterm [$block findBTerm $pin]
        if {$bterm ne "NULL" && [$bterm getIoType] ne $pin_direction($pin)} {
          abstract_error "$::env(CHECK_LEF): pin $pin is $pin_direction($pin), the port [$bterm getIoType]"
        }
        lappend lef_pins $pin
      }
      set pin ""
    }
  }
  check_pins $::env(CHECK_LEF) [lsort $lef_pins] $ports
  foreach {net kind} {VDD POWER VSS GROUND} {
    if {![info exists supply($net)] || $supply($net) ne $kind} {
      abstract_error "$::env(CHECK_LEF) has no $kind pin $net"
    }
  }
}
