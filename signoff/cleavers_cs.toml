include = "signoff/cleavers_cs.limits.toml"
design = "design.json"

[files]
synth = "build/cleavers_cs/1_synth.v"
odb = "build/cleavers_cs/6_final.odb"
gds = "build/cleavers_cs/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
