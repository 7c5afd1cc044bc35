# Scan netlist with one broken chain

source [file join [file dirname [file normalize [info script]]] ../../flow/platform.tcl]
set fault $::env(FAULT)
set chain $::env(CHAIN)
set position $::env(POSITION)

# Read the netlist
puts "scan-bad: reading $::env(NETLIST)"
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design serval_core
set block [ord::get_db_block]

# Find the chain's flip-flops by the names in the traced order
set instance_of {}
foreach inst [$block getInsts] {
  dict set instance_of [string map {\\ {}} [$inst getName]] $inst
}
set order {}
set listing [open $::env(CHAIN_ORDER)]
foreach line [split [read $listing] \n] {
  if {[lindex $line 0] eq $chain} {
    lappend order [dict get $instance_of [lindex $line 1]]
  }
}
close $listing
if {$position < 1 || $position + 1 >= [llength $order]} {
  error "scan-bad: chain $chain has [llength $order] flip-flops, too few for position $position"
}
set target [lindex $order $position]
set next [lindex $order [expr {$position + 1}]]
set scd [$target findITerm SCD]
set scan_net [$scd getNet]
puts "scan-bad: $fault at [$target getName], flip-flop $position of chain $chain"

# Break the chain
switch $fault {
  invert {
    # Splice an inverter into the flip-flop's scan input
    set inverted [odb::dbNet_create $block scan_bad_inverted]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] scan_bad_inverter]
    [$inverter findITerm A] connect $scan_net
    [$inverter findITerm Y] connect $inverted
    $scd disconnect
    $scd connect $inverted
  }
  hold {
    # Tie the flip-flop's scan enable low, so that it loads D while the chain shifts
    set low [odb::dbNet_create $block scan_bad_low]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_bad_tie]
    [$tie findITerm L_LO] connect $low
    set sce [$target findITerm SCE]
    $sce disconnect
    $sce connect $low
  }
  skip {
    # Feed the next flip-flop from this one's scan input, so that this one leaves the chain
    set next_scd [$next findITerm SCD]
    $next_scd disconnect
    $next_scd connect $scan_net
  }
  default {
    error "scan-bad: unknown fault $fault"
  }
}

puts "scan-bad: writing $::env(OUT_NETLIST)"
write_verilog $::env(OUT_NETLIST)
