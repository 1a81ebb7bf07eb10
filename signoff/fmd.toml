include = ["signoff/fmd.limits.toml", "signoff/fmd_coverage.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/fmd.v"
def = "build/flow/results/ihp-sg13g2/fmd/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/fmd/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/fmd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmd_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
