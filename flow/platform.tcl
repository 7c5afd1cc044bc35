# Kit views for the core flow

set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist}

# Physical views
set tech_lef $pdk_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set stdcell_lef $pdk_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_lefs [lmap macro $sram_masters {string cat $pdk_ref/sg13g2_sram/lef/$macro.lef}]

# Timing views by corner (the SRAM fast view is characterized at -55 C, the cells at -40 C)
set stdcell_lib(slow) $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set stdcell_lib(fast) $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set stdcell_lib(typ) $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_libs(slow) [lmap macro $sram_masters {string cat $pdk_ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib}]
set sram_libs(fast) [lmap macro $sram_masters {string cat $pdk_ref/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib}]
set sram_libs(typ) [lmap macro $sram_masters {string cat $pdk_ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib}]

# Wire parasitics from the kit's layer values, for estimates before extraction
proc set_kit_wire_rc {{scenes {}}} {
  set kit_config [open $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/config.tcl]
  foreach line [split [read $kit_config] \n] {
    if {[regexp {^dict set ::env\(LAYERS_RC\) "\*" (\S+) (res|cap) (\S+)} $line -> layer kind value]} {
      set layer_rc($layer,$kind) $value
    }
  }
  close $kit_config
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_layer_rc -layer $layer -resistance $layer_rc($layer,res) -capacitance $layer_rc($layer,cap)
  }
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}

  # Scale each scene's wire capacitance as sign-off scales the extraction
  # Unscaled, the global-route estimate of run grt-ant-3 read setup at -0.33 ns on 46 endpoints
  # where the extracted first route read -1.20 ns on 1,156; scaled by 1.2 it read -1.70 ns on 1,441.
  foreach scene $scenes {
    set factor [expr {[string match *_slow $scene] ? 1.12 : ([string match *_fast $scene] ? 0.88 : 1.0)}]
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
      set_layer_rc -corner $scene -layer $layer -resistance $layer_rc($layer,res) \
        -capacitance [expr {$layer_rc($layer,cap) * $factor}]
    }
    set_wire_rc -corner $scene -signal -layers {Metal2 Metal3}
    set_wire_rc -corner $scene -clock -layers {Metal4 Metal5}
  }
}
