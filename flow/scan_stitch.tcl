# Scan chain stitching

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
set scan_dir [expr {[info exists ::env(SCAN_DIR)] ? $::env(SCAN_DIR) : "[file dirname $flow_dir]/build/core/scan"}]

puts "scan_stitch: reading $::env(IN_ODB)"
read_db $::env(IN_ODB)
set block [ord::get_db_block]

# Return the output pin or input port that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  error "scan_stitch: net [$net getName] has no driver"
}

# Return the signal input pins of an instance
proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Follow a net back through buffers and inverters, and return its driver and the number of inversions
proc source_of {net} {
  set inversions 0
  while {1} {
    set driver [net_driver $net]
    if {[string match *dbBTerm $driver]} {
      return [list $driver $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master -> kind]} {
      return [list $driver $inversions]
    }
    if {$kind eq "inv"} {
      incr inversions
    }
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
}

# Name the clock domain of a flip-flop by its clock port, through clock gates
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set parity 0
  while {1} {
    lassign [source_of $net] driver inversions
    set parity [expr {($parity + $inversions) % 2}]
    if {[string match *dbBTerm $driver]} {
      return [expr {$parity ? "[$driver getName] falling" : [$driver getName]}]
    }
    set gate [$driver getInst]
    if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} {
      error "scan_stitch: the clock of [$inst getName] comes from [$gate getName], which is neither a port nor a clock gate"
    }
    set net [[$gate findITerm CLK] getNet]
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Collect the scan flip-flops by clock domain
set domains {}
set domain_of {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set domain [clock_domain $inst]
    dict lappend domains $domain $inst
    dict set domain_of $inst $domain
  }
}
if {![dict size $domains]} {
  error "scan_stitch: the database has no scan flip-flop; run flow/scan_replace.tcl first"
}
set flop_count [dict size $domain_of]
dict for {domain insts} $domains {
  puts "scan_stitch: [llength $insts] flip-flops on $domain"
}

# Mark synchronizer first stages: fed by another domain, a port or a constant, or named so in the RTL
set first_stages {}
dict for {inst domain} $domain_of {
  lassign [source_of [[$inst findITerm D] getNet]] driver inversions
  if {[string match *stage1_* [$inst getName]] || [string match *dbBTerm $driver]} {
    dict set first_stages $inst 1
    continue
  }
  set source [$driver getInst]
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
    dict set first_stages $inst 1
  } elseif {[dict exists $domain_of $source] && [dict get $domain_of $source] ne $domain} {
    dict set first_stages $inst 1
  }
}
puts "scan_stitch: [dict size $first_stages] flip-flops may not end a chain"

# Find the scan input nets and the scan output muxes
set chain_limit 32
for {set i 0} {$i < $chain_limit} {incr i} {
  set port [$block findBTerm "rx_data\[$i\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_stitch: no net on rx_data\[$i\]"
  }
  set scan_in($i) [$port getNet]
  set scan_in_at($i) [center [lindex [$port getBPins] 0]]
  set port [$block findBTerm "tx_data\[$i\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_stitch: no net on tx_data\[$i\]"
  }
  set driver [lindex [source_of [$port getNet]] 0]
  if {[string match *dbBTerm $driver]} {
    error "scan_stitch: tx_data\[$i\] comes straight from [$driver getName]"
  }
  set mux [$driver getInst]
  if {[[$mux getMaster] getName] ne "sg13g2_mux2_1" || ![string match "*u_scan_mux.g_bit\\\[$i\\\].u_mux" [string map {\\ {}} [$mux getName]]]} {
    error "scan_stitch: tx_data\[$i\] is driven by [$mux getName], not by the scan mux of bit $i"
  }
  set scan_mux($i) $mux
  set scan_mux_at($i) [center $mux]
}

# Share the chains out in proportion to the domains' flip-flop counts, one at a time to the domain with the longest chains
set chain_total [expr {min($chain_limit, $flop_count)}]
dict for {domain insts} $domains {
  set chains_of($domain) 1
}
if {[dict size $domains] > $chain_total} {
  error "scan_stitch: [dict size $domains] clock domains need more than $chain_total chains"
}
for {set assigned [dict size $domains]} {$assigned < $chain_total} {incr assigned} {
  set longest ""
  dict for {domain insts} $domains {
    if {$longest eq "" || [llength $insts] * $chains_of($longest) > [llength [dict get $domains $longest]] * $chains_of($domain)} {
      set longest $domain
    }
  }
  incr chains_of($longest)
}

# Cut each domain into bands of equal count by height, and run each band as a serpentine of three rows
set chains {}
dict for {domain insts} $domains {
  set placed {}
  foreach inst $insts {
    lappend placed [list {*}[center $inst] $inst]
  }
  set placed [lsort -integer -index 1 [lsort -integer -index 0 $placed]]
  set count [llength $placed]
  for {set band 0} {$band < $chains_of($domain)} {incr band} {
    set members [lrange $placed [expr {$band * $count / $chains_of($domain)}] [expr {($band + 1) * $count / $chains_of($domain) - 1}]]
    set order {}
    for {set row 0} {$row < 3} {incr row} {
      set size [llength $members]
      set cells [lrange $members [expr {$row * $size / 3}] [expr {($row + 1) * $size / 3 - 1}]]
      set cells [lsort -integer -index 0 $cells]
      if {$row % 2} {
        set cells [lreverse $cells]
      }
      foreach cell $cells {
        lappend order [lindex $cell 2]
      }
    }
    lappend chains [list $domain $order]
  }
}

# Give each chain the scan input and output, and direction, that are nearest its two ends
set options {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain 1]
  set head [center [lindex $order 0]]
  set tail [center [lindex $order end]]
  for {set i 0} {$i < $chain_limit} {incr i} {
    lappend options [list [expr {[distance $scan_in_at($i) $head] + [distance $tail $scan_mux_at($i)]}] $chain $i 0]
    lappend options [list [expr {[distance $scan_in_at($i) $tail] + [distance $head $scan_mux_at($i)]}] $chain $i 1]
  }
}
set index_of {}
set taken {}
foreach option [lsort -integer -index 0 $options] {
  lassign $option cost chain i reversed
  if {[dict exists $index_of $chain] || [dict exists $taken $i]} {
    continue
  }
  dict set index_of $chain [list $i $reversed]
  dict set taken $i 1
}

# Keep a synchronizer first stage off the end of every chain
set stitched {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lassign [lindex $chains $chain] domain order
  lassign [dict get $index_of $chain] i reversed
  if {$reversed} {
    set order [lreverse $order]
  }
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [dict exists $first_stages [lindex $order $last]]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan_stitch: chain $i on $domain holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  dict set stitched $i [list $domain $order]
}

# Connect each chain from its rx_data net through SCD and Q to A1 of its scan mux, which loses its tie
proc output_net {block inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[string map {\\ {}} [$inst getName]]_scan"]
    $q connect $net
  }
  return [$q getNet]
}
set ties_removed 0
foreach i [lsort -integer [dict keys $stitched]] {
  lassign [dict get $stitched $i] domain order
  set net $scan_in($i)
  foreach inst $order {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      error "scan_stitch: SCD of [$inst getName] is already connected"
    }
    $scd connect $net
    set net [output_net $block $inst]
  }
  set a1 [$scan_mux($i) findITerm A1]
  set tie_net [$a1 getNet]
  set tie [net_driver $tie_net]
  if {[string match *dbBTerm $tie] || [[[$tie getInst] getMaster] getName] ne "sg13g2_tielo"} {
    error "scan_stitch: A1 of [$scan_mux($i) getName] is not tied low"
  }
  $a1 disconnect
  $a1 connect $net
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
    incr ties_removed
  }
}
puts "scan_stitch: [dict size $stitched] chains stitched, $ties_removed ties removed"

# Write the chain list and each chain's order
file mkdir $scan_dir
set summary [open $scan_dir/chains.txt w]
set listing [open $scan_dir/chain_order.txt w]
puts $summary "# Scan chains of serval_core, written by flow/scan_stitch.tcl"
puts $summary [format "%-6s %-16s %7s  %s  %s" chain domain length first last]
puts $listing "# Scan chain order of serval_core from scan input to scan output, written by flow/scan_stitch.tcl"
foreach i [lsort -integer [dict keys $stitched]] {
  lassign [dict get $stitched $i] domain order
  set names [lmap inst $order {string map {\\ {}} [$inst getName]}]
  puts $summary [format "%-6d %-16s %7d  %s  %s" $i [string map {" " _} $domain] [llength $order] [lindex $names 0] [lindex $names end]]
  foreach name $names {
    puts $listing "$i $name"
  }
}
close $summary
close $listing
puts "scan_stitch: wrote $scan_dir/chains.txt"

puts "scan_stitch: writing $::env(OUT_ODB)"
write_db $::env(OUT_ODB)
