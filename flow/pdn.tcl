# Core power grid

set_thread_count 6

# Read the design
read_db $::env(IN_ODB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the SRAM masters and their supply pins
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[lsearch -exact $sram_masters [$master getName]] < 0} {
      lappend sram_masters [$master getName]
    }
  }
}
set narrowest_sram 1e9
set periphery_height 1e9
foreach name $sram_masters {
  set master [$db findMaster $name]
  set narrowest_sram [expr {min($narrowest_sram, [microns [$master getWidth]])}]
  set vdd_pin [$master findMTerm VDD!]
  foreach mpin [$vdd_pin getMPins] {
    foreach box [$mpin getGeometry] {
      set periphery_height [expr {min($periphery_height, [microns [expr {[$box yMax] - [$box yMin]}]])}]
    }
  }
}
puts [format "SRAM masters: %s; narrowest %.2f um, VDD! pins %.3f um long" \
  $sram_masters $narrowest_sram $periphery_height]

# Size the TopMetal1 stripes
# Each net crosses the narrowest SRAM at least three times, so every Metal5 strap is fed
# from both ends and between them.
set top_layer [[$db getTech] findLayer TopMetal1]
set top_track [microns [$top_layer getPitch]]
set top_width [expr {2 * [microns [$top_layer getWidth]]}]
set top_pitch [snap_down [expr {$narrowest_sram / 3}] $top_track]
set top_offset [expr {$top_pitch / 4}]

# Size the Metal5 straps over the SRAMs
# VDD! reaches only the periphery at the pin edge, so the pitch must fit a whole VDD strap
# into that height for either orientation.
set strap_width 2.0
set strap_track 0.42
set strap_pitch [snap_down [expr {$periphery_height - $strap_width}] $strap_track]
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set strap_offset [expr {$strap_spacing / 2}]
puts [format "TopMetal1 %.2f um every %.2f um; Metal5 straps %.2f um every %.2f um" \
  $top_width $top_pitch $strap_width $strap_pitch]

# Build the standard-cell grid with TopMetal1 as the supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_width -pitch $top_pitch \
  -offset $top_offset -spacing [expr {$top_pitch / 2 - $top_width}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Strap every SRAM on Metal5 across its Metal4 supply pins
define_pdn_grid -name sram_grid -macro -cells $sram_masters -grid_over_boundary \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width $strap_width -pitch $strap_pitch \
  -spacing $strap_spacing -offset $strap_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Check the grid on both nets
set reports [file join [file dirname $::env(OUT_ODB)] reports]
file mkdir $reports
set failures 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/pdn_$net.rpt} message]} {
    puts "check_power_grid $net: $message"
    incr failures
  }
}

# Fail on any supply pin that is not on its net or not reached by the grid
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr floating
    }
  }
}
if {$floating > 0 || $failures > 0} {
  error "power grid: $floating unconnected supply pins, $failures failed nets"
}
puts "Power grid connects every supply pin"

write_db $::env(OUT_ODB)
