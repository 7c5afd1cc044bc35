# Scan chain trace

source [file join [file dirname [file normalize [info script]]] ../../flow/platform.tcl]
set out_dir $::env(OUT_DIR)
set chain_limit 32

# Read the netlist
puts "scan: reading $::env(NETLIST)"
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design serval_core
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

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
  return ""
}

# Follow a net back through buffers, delay cells and inverters, and return its driver and the inversions
proc source_of {net} {
  set inversions 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [string match *dbBTerm $driver]} {
      return [list $driver $inversions]
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName] -> kind]} {
      return [list $driver $inversions]
    }
    if {$kind eq "inv"} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list "" $inversions]
    }
  }
}

# Name a flip-flop's clock domain by its clock port, through clock gates
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set parity 0
  while {$net ne "NULL"} {
    lassign [source_of $net] driver inversions
    set parity [expr {($parity + $inversions) % 2}]
    if {$driver eq ""} {
      return "undriven"
    }
    if {[string match *dbBTerm $driver]} {
      return [expr {$parity ? "[$driver getName]_falling" : [$driver getName]}]
    }
    set gate [$driver getInst]
    if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} {
      return "from_[plain [$gate getName]]"
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return "undriven"
}

# Count the scan flip-flops
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set scan_flops $inst 1
  }
}
puts "scan: [dict size $scan_flops] scan flip-flops in the netlist"

# Trace each chain back from tx_data through its scan mux to rx_data
set errors 0
set on_chain {}
set chains {}
for {set i 0} {$i < $chain_limit} {incr i} {
  set port [$block findBTerm "tx_data\[$i\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "scan: chain $i has no net on tx_data\[$i\]"
    incr errors
    continue
  }
  set driver [lindex [source_of [$port getNet]] 0]
  if {$driver eq "" || [string match *dbBTerm $driver] || ![string match sg13g2_mux2_* [[[$driver getInst] getMaster] getName]]} {
    puts "scan: chain $i: tx_data\[$i\] does not come from a scan mux"
    incr errors
    continue
  }
  set net [[[$driver getInst] findITerm A1] getNet]
  set order {}
  set reason ""
  while {$reason eq ""} {
    set driver [lindex [source_of $net] 0]
    if {$driver eq ""} {
      set reason "reaches an undriven net"
    } elseif {[string match *dbBTerm $driver]} {
      if {[$driver getName] ne "rx_data\[$i\]"} {
        set reason "starts at [$driver getName]"
      }
      break
    } else {
      set inst [$driver getInst]
      if {![dict exists $scan_flops $inst] || [[$driver getMTerm] getName] ne "Q"} {
        set reason "passes through [plain [$inst getName]] ([[$inst getMaster] getName])"
      } elseif {[dict exists $on_chain $inst]} {
        set reason "meets [plain [$inst getName]] a second time"
      } else {
        dict set on_chain $inst $i
        set order [linsert $order 0 $inst]
        set net [[$inst findITerm SCD] getNet]
        if {$net eq "NULL"} {
          set reason "reaches [plain [$inst getName]], whose SCD is open"
        }
      }
    }
  }
  if {$reason ne ""} {
    puts "scan: chain $i $reason"
    incr errors
    continue
  }
  if {[llength $order] == 0} {
    puts "scan: chain $i holds no flip-flop"
    incr errors
    continue
  }

  # Take the chain's domain from its flip-flops, which must share one
  set domains [lsort -unique [lmap inst $order {clock_domain $inst}]]
  if {[llength $domains] != 1} {
    puts "scan: chain $i mixes the clock domains $domains"
    incr errors
    continue
  }
  lappend chains [list $i [lindex $domains 0] $order]
}

# Check that every scan flip-flop lies on a chain
set missing [lmap inst [dict keys $scan_flops] {expr {[dict exists $on_chain $inst] ? [continue] : [plain [$inst getName]]}}]
if {[llength $missing] > 0} {
  puts "scan: [llength $missing] scan flip-flops are on no chain, such as [lrange $missing 0 2]"
  incr errors
}

# Write the chain list and each chain's order
file mkdir $out_dir
set summary [open $out_dir/chains.txt w]
set listing [open $out_dir/chain_order.txt w]
puts $summary "# Scan chains of $::env(NETLIST), written by tests/scan/trace_chains.tcl"
puts $summary [format "%-6s %-16s %7s  %s  %s" chain domain length first last]
puts $listing "# Scan chain order from scan input to scan output, written by tests/scan/trace_chains.tcl"
foreach chain $chains {
  lassign $chain i domain order
  set names [lmap inst $order {plain [$inst getName]}]
  puts $summary [format "%-6d %-16s %7d  %s  %s" $i $domain [llength $order] [lindex $names 0] [lindex $names end]]
  foreach name $names {
    puts $listing "$i $name"
  }
}
close $summary
close $listing
puts "scan: traced [llength $chains] chains with [dict size $on_chain] flip-flops into $out_dir/chains.txt"

if {$errors > 0} {
  puts "scan: $errors faults in the chain structure"
  exit 1
}
