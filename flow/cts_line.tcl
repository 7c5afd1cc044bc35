# Core clock tree, first session: port buffers, port registers and the line-clock trunk

set_thread_count 8

# Read the design at the slow corner
# The tree builder stops in its buffer characterization when several timing scenes are defined,
# so the trees are built at the slow corner alone and repaired in a session of their own.
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] clocks.tcl]
read_db $::env(IN_ODB)
read_liberty $stdcell_lib(slow)
foreach lib $sram_libs(slow) {
  read_liberty $lib
}

set block [ord::get_db_block]
set reports [file join [file dirname $::env(OUT_ODB)] reports]
file mkdir $reports

# Set wire parasitics from the kit's layer fit
set_kit_wire_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Keep repair away from the clock gates and the bus holder
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Buffer every port that switches
# Sign-off wants a buffer between each switching port and its logic, and after placement 63 ports
# still met logic directly. Clock inputs and the test pins, which are under case analysis in both
# modes, are left as they are.
read_sdc $::env(SDC)
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
detailed_placement

# Move every port register next to its pin
# The plan puts the line-port registers right behind their pins, but placement pulled some towards
# their logic (g_rx[5].u_port.nibble_q[0] stood far enough away that its clock leaf took 0.74 ns,
# 0.62 ns after the mean of line_clk). A register more than 100 um from its pin is moved to 20 um
# inside the pin, and the line clock's tree is then built over the ports. A scan chain's head or
# tail on the same pin is reached only through its scan input or the scan multiplexer, and stays
# where it is: in run clean-10 two line_clk chains began on ingress FIFO rows, which were moved to
# the pins and left 0.6 ns later than the mean of line_clk behind their row's clock gate.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
foreach port [get_ports {rx_* tx_*}] {
  set registers {}
  if {[get_property $port direction] eq "input"} {
    foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend registers [get_cells -of_objects $pin]
      }
    }
  } else {
    foreach pin [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled] {
      lappend registers [get_cells -of_objects $pin]
    }
  }
  set box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($pin_x, [$core xMin] + 20 * $dbu), [$core xMax] - 20 * $dbu)}]
  set y [expr {min(max($pin_y, [$core yMin] + 20 * $dbu), [$core yMax] - 20 * $dbu)}]
  foreach register [lsort -unique $registers] {
    if {![string match sg13g2_sdf* [get_property $register ref_name]]} {
      continue
    }
    set clocks [get_property [get_pins -of_objects $register -filter "name == CLK"] clocks]
    if {[lsearch -exact [lmap clock $clocks {get_name $clock}] line_clk] < 0} {
      continue
    }
    set inst [sta::sta_to_db_inst $register]
    lassign [$inst getLocation] inst_x inst_y
    if {abs($inst_x - $pin_x) + abs($inst_y - $pin_y) > 100 * $dbu} {
      $inst setLocation $x $y
      incr moved
    }
  }
}
detailed_placement
puts "cts: $moved port registers moved next to their pins"

# Tree builder settings
# The kit's fanout limit of 8 binds the tree too, so clusters hold at most 8 sinks and every
# branch point gets a buffer (without one, a root drove 16 branches). Buffers stand 500 um apart
# on the trunks, since the buffers rather than the wire set the insertion here. Clusters may
# span 150 um, so that the port registers, which stand one behind each pin about 90 um apart,
# pair up instead of hanging alone on distant branches (as at the default 50 um). At 300 um the
# routed leaves of gated trees reached 384 ps of slew at the typical corner, against 150 allowed.
# The tree's nets keep the default rule, because repair after the tree can stop with ODB-0445
# on a non-default rule. Dummy loads are left out because the tree builder finds no layout for
# its dummy cell in this kit (CTS-0118).
set tree_options {-buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 150
  -distance_between_buffers 500 -branching_point_buffers_distance 50 -apply_ndr none
  -dont_use_dummy_load}

# Place the line clock's trunk by hand, and let the tree builder make one small tree under each
# of its segment drivers (flow/line_trunk.tcl). The tree builder runs once a session, since a
# second run in the same session stopped in its characterization (CTS-0065): this session builds
# the line clock's segments and gated clocks, and spi_sclk, as named roots (line_clk's roots alone
# stopped the same way); the next (flow/cts.tcl) builds core_clk on its own, so that the tree
# builder still balances core_clk with the gated clocks below it. One run with every root named
# lost that balance (core_clk registers from 2.05 to 4.11 ns, against 2.93 to 4.42), and one run
# on its own found the trunk too and balanced it to a line_clk mean of 3.36 ns, against 2.59 ns.
source [file join [file dirname [info script]] line_trunk.tcl]
line_trunk_sort
set line_roots [line_trunk_build]
set start [clock seconds]
clock_tree_synthesis {*}$tree_options -clk_nets [join [concat spi_sclk $line_roots] " "]
puts "cts: [pull_gate_roots] gated tree roots moved to their clock gates"
puts "cts: line_clk and spi_sclk trees took [expr {[clock seconds] - $start}] s"
global_connect
detailed_placement
line_trunk_write $::env(LINE_SINKS)
write_db $::env(OUT_ODB)
