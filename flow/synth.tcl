# Core partition synthesis

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
source $flow_dir/platform.tcl

set top serval_core
set file_list [file normalize [expr {[info exists ::env(CORE_FILES)] ? $::env(CORE_FILES) : "$flow_dir/core_files.f"}]]
set out_dir [file normalize [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "$root_dir/build/core/synth"}]]
file mkdir $out_dir

proc step {text} {
  puts "synth: $text"
  flush stdout
}

# Read the slow corner, which binds setup, so ABC sizes for the corner that is signed off
step "reading Liberty ($stdcell_lib(slow) and [llength $sram_libs(slow)] SRAM views)"
yosys read_liberty -lib -overwrite $stdcell_lib(slow)
foreach lib $sram_libs(slow) {
  yosys read_liberty -lib -overwrite $lib
}

# Elaborate the RTL flat from the project root, so that the file list names rtl/*.sv
step "elaborating $top from $file_list"
if {![file readable $file_list]} {
  error "synth: file list $file_list is missing"
}
cd $root_dir
yosys read_slang --threads 3 -f $file_list --top $top
yosys hierarchy -check -top $top

# Mark every register's own wire, so that it outlives the aliases that ports and wires give it
yosys setattr -set register 1 t:\$*dff* %co:+\[Q\] w:* %i

# Keep the registers that the RTL replicates on purpose
# Copy keep from each marked wire to the flip-flop that drives it, because read_slang sets it on the
# wire and opt_merge spares only a marked cell. Split those flip-flops into single bits, because
# wreduce trims equal top bits of a multi-bit flip-flop even when it is marked.
step "keeping the replicated registers"
yosys select -set kept w:* a:keep %i %ci1:+\[Q\] t:\$*dff* %i
yosys select -assert-min 1 @kept
yosys setattr -set keep 1 @kept
yosys simplemap @kept
yosys select -count t:\$_*DFF* a:keep %i

# Optimize and map to generic gates
step "optimizing generic logic"
yosys synth -top $top -flatten -noabc
yosys opt_clean -purge

# Keep register names for equivalence and scan
step "naming registers"
yosys splitnets
yosys rename -wire -move-to-cell -suffix _q t:\$_*DFF*

# Map flip-flops; the Q-only flops have the smaller scan twins
step "mapping flip-flops"
set dont_use {
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1
  sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_ebufn_* sg13g2_einvn_*
}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
yosys dfflibmap -liberty $stdcell_lib(slow) {*}$dont_use_args
yosys opt -purge
yosys setundef -zero

# Map logic for delay at the core clock period with ABC's own delay script, which gave fewer cells and more slack than the area scripts
set abc_args [list -liberty $stdcell_lib(slow) -D 10000]
if {[info exists ::env(ABC_SCRIPT)]} {
  lappend abc_args -script $::env(ABC_SCRIPT)
}
set constraint_file $out_dir/abc.constr
# Drive ABC's logic from sg13g2_buf_4 into 10 fF (pF in this Liberty)
set handle [open $constraint_file w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 0.01"
close $handle
step "mapping logic with ABC at 10 ns"
yosys abc {*}$abc_args -constr $constraint_file {*}$dont_use_args
yosys opt_clean -purge

# Tie constants and buffer feedthroughs
step "tying constants"
yosys hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys splitnets
yosys insbuf -buf sg13g2_buf_1 A X
yosys opt_clean -purge

# Refuse unmapped cells, pads and cells that the flow places itself
step "checking the netlist"
yosys check -assert -mapped
yosys select -assert-none t:sg13g2_IOPad*
yosys select -assert-none t:sg13g2_decap_* t:sg13g2_fill_* t:sg13g2_antennanp t:sg13g2_sighold t:sg13g2_lgcp_1
yosys select -assert-none t:sg13g2_dlh* t:sg13g2_dll*

# Write the netlist and the reports
set netlist $out_dir/$top.synth.v
step "writing $netlist"
yosys write_verilog -noattr -noexpr -nohex -nodec $netlist
set liberty_args [list -liberty $stdcell_lib(slow)]
foreach lib $sram_libs(slow) {
  lappend liberty_args -liberty $lib
}
yosys tee -q -o $out_dir/$top.stat.rpt stat {*}$liberty_args

# Read cell areas from a Liberty file
proc liberty_areas {path} {
  set handle [open $path]
  set areas {}
  set cell ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
      continue
    }
    if {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> area]} {
      dict set areas $cell $area
      set cell ""
    }
  }
  close $handle
  return $areas
}

# Count cells by kind
set areas [liberty_areas $stdcell_lib(slow)]
foreach lib $sram_libs(slow) {
  set areas [dict merge $areas [liberty_areas $lib]]
}
set handle [open $out_dir/$top.stat.rpt]
set stat [read $handle]
close $handle
foreach kind {total logic flops gates buffers ties macros} {
  set count($kind) 0
}
set cell_area 0.0
set macro_area 0.0
foreach line [split $stat \n] {
  if {![regexp {^\s*(\d+)\s+\S+\s+((?:sg13g2|RM_IHPSG13)_\w+)\s*$} $line -> number cell]} {
    continue
  }
  if {![dict exists $areas $cell]} {
    error "synth: no Liberty area for $cell"
  }
  incr count(total) $number
  set area [expr {$number * [dict get $areas $cell]}]
  if {[string match RM_* $cell]} {
    incr count(macros) $number
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  switch -glob $cell {
    sg13g2_buf_* { incr count(buffers) $number }
    sg13g2_tie* { incr count(ties) $number }
    default { incr count(logic) $number }
  }
  if {[string match sg13g2_*df* $cell]} {
    incr count(flops) $number
  }
  if {[string match sg13g2_*lgcp_* $cell]} {
    incr count(gates) $number
  }
}
if {$count(total) == 0} {
  error "synth: no cells counted in $out_dir/$top.stat.rpt"
}

# Write the cell report
set report $out_dir/$top.cells.rpt
set handle [open $report w]
puts $handle "# Cell counts of $top.synth.v, written by flow/synth.tcl"
puts $handle [format "%-34s %12d" "total cells" $count(total)]
puts $handle [format "%-34s %12d" "logic cells (no buffers or ties)" $count(logic)]
puts $handle [format "%-34s %12d" "flip-flops" $count(flops)]
puts $handle [format "%-34s %12d" "clock gates" $count(gates)]
puts $handle [format "%-34s %12d" "buffers" $count(buffers)]
puts $handle [format "%-34s %12d" "ties" $count(ties)]
puts $handle [format "%-34s %12d" "SRAM macros" $count(macros)]
puts $handle [format "%-34s %12.1f" "standard cell area (um2)" $cell_area]
puts $handle [format "%-34s %12.1f" "SRAM area (um2)" $macro_area]
puts $handle [format "%-34s %12.1f" "total area (um2)" [expr {$cell_area + $macro_area}]]
close $handle
set handle [open $report]
puts -nonewline [read $handle]
close $handle
step "done"
