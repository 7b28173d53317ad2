include = "signoff/lyddite_enc.limits.toml"
design = "design.json"

[files]
synth = "build/lyddite_enc/1_synth.v"
def = "build/lyddite_enc/final.def"
gds = "build/lyddite_enc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lyddite_enc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lyddite_enc_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so only the layout has them"

[[allow]]
what = "unread_input"
names = ["vid_hs"]
reason = "lines are delimited by vid_de alone, so horizontal sync carries nothing the encoder needs"
