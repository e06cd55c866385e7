include = "signoff/bcr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/bcr/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/bcr/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/bcr/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/bcr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bcr_shift.sdc"]

# scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after synthesis"
