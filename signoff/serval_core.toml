# Serval-CSW core partition
include = "signoff/serval_core.limits.toml"
design = "designs/serval_core.json"
patience = 4

[files]
synth = "build/core/synth/serval_core.synth.v"
odb = "build/core/final.odb"
gds = "build/core/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/serval_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/serval_core.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
