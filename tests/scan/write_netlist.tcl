# Scan simulation netlist

puts "scan-sim: reading $::env(IN_ODB)"
read_db $::env(IN_ODB)
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Write the netlist without physical-only cells
puts "scan-sim: writing $::env(OUT_NETLIST)"
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(OUT_NETLIST)
