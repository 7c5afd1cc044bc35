# Core database with every second standard cell removed

read_db $::env(IN_ODB)
set removed 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {[incr index] % 2 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "thin_core: removed $removed standard cells"
write_db $::env(OUT_ODB)
