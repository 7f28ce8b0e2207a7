include = "signoff/iqc_engine.limits.toml"
design = "design.json"

[files]
synth = "build/iqc_engine/synth.v"
odb = "build/iqc_engine/final.odb"
gds = "build/iqc_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
