include = "signoff/kws_decoder.limits.toml"
design = "design.json"

[files]
synth = "build/kws_decoder/synth/kws_decoder.v"
def = "build/kws_decoder/route/kws_decoder.def"
gds = "build/kws_decoder/final/kws_decoder.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
