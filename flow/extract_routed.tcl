# Extraction of a routed core database in a session of its own, for a stage that routes after it

set_thread_count $::env(THREADS)
fconfigure stdout -buffering line
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] extract.tcl]
read_db $::env(IN_ODB)
write_extraction $::env(SPEF_PREFIX)
puts "extract: wrote $::env(SPEF_PREFIX)_typ.spef, _slow.spef and _fast.spef"
