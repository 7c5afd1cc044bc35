# Extraction of the routed core

# Extract the routed wires and read them into every scene, with sign-off's corner scaling
# The nominal extraction is written too, for the typical corner.
# Sign-off times the slow corner with the kit's nominal capacitance times 1.12 and the fast corner
# with 0.88, so each corner's SPEF is written with that scaling and read into both modes' scenes.
proc extract_scenes {prefix} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef ${prefix}_typ.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef ${prefix}_slow.spef
  adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef ${prefix}_fast.spef
  foreach mode {func shift} {
    foreach corner {slow fast} {
      read_spef -corner ${mode}_$corner ${prefix}_$corner.spef
    }
  }
}
