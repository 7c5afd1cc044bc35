# Serval-CSW chip
include = "signoff/serval_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/chip/synth/serval_chip.synth.v"
odb = "build/chip/final.odb"
gds = "build/chip/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/serval_chip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/serval_chip.shift.sdc"]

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
