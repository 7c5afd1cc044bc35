# Core patch database from the spliced DEF

set_thread_count $::env(THREADS)
fconfigure stdout -buffering line

# Read the spliced design
source [file join [file dirname [info script]] platform.tcl]
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(SPLICED_DEF)
set stage $::env(STAGE)
set reports $::env(REPORTS)

# Check the merged wiring
check_antennas -report_file $reports/${stage}_antennas.rpt
puts "$stage: [ant::antenna_violation_count] antenna violations"
check_placement -verbose -report_file_name $reports/${stage}_check_placement.rpt
report_design_area

write_db $::env(OUT_ODB)
