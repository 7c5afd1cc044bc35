# Extraction of the routed core

# Extract the routed wires and write one SPEF a corner, with sign-off's corner scaling
# The nominal extraction is written too, for the typical corner.
# Sign-off times the slow corner with the kit's nominal capacitance times 1.12 and the fast corner
# with 0.88, so each corner's SPEF is written with that scaling.
proc write_extraction {prefix} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef ${prefix}_typ.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef ${prefix}_slow.spef
  adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef ${prefix}_fast.spef
}

# Read each corner's SPEF into both modes' scenes
proc read_extraction {prefix} {
  foreach mode {func shift} {
    foreach corner {slow fast} {
      read_spef -corner ${mode}_$corner ${prefix}_$corner.spef
    }
  }
}

# Extract and read the extraction into every scene
# The extractor rewrites the order of each net's wires in the database, which the detailed router
# then reads as non-orthogonal wires (DRT-1010, run post-route-1): a session that routes again
# reads an extraction written by another session.
proc extract_scenes {prefix} {
  write_extraction $prefix
  read_extraction $prefix
}
