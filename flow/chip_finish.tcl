# Chip hand-off views

set_thread_count $::env(CHIP_THREADS)
fconfigure stdout -buffering line

read_db $::env(IN_ODB)
set reports $::env(REPORTS)
set out_dir [file dirname $::env(OUT_ODB)]
file mkdir $reports

# Leave the frame rows without fill cells
# The layout's Activ filler goes into the empty rows instead, because the chip needs them to reach
# the kit's global Activ density of 35%. The fill cells carry no Activ, and no filler may lie over
# a cell.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $reports/finish_check_placement.rpt

# Count the chip's cells
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set fill 0
dict for {master count} $masters {
  if {$master in $fill_cells} {
    incr fill $count
  } elseif {![string match sg13g2_Filler* $master]} {
    puts "finish: $count $master"
  }
}
puts "finish: $fill fill cells"

# Write the database, the DEF and the netlist before extraction
write_db $::env(OUT_ODB)
write_def $out_dir/final.def
write_verilog -remove_cells [concat $fill_cells [lsearch -all -inline [dict keys $masters] sg13g2_Filler*] \
  sg13g2_Corner bondpad_70x70] $out_dir/final.v
puts "finish: wrote $::env(OUT_ODB), final.def and final.v"

# Extract the routed wires with the platform's rules, which the kit gives for one corner only
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $out_dir/final.spef
puts "finish: wrote $out_dir/final.spef"

check_antennas -report_file $reports/finish_antennas.rpt
puts "finish: [ant::antenna_violation_count] antenna violations"
