include = "signoff/smmu.limits.toml"
design = "designs/smmu.json"

[files]
synth = "build/synth/smmu/smmu.v"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "smmu_tu"

[[mode]]
name = "func"
sdc = ["constraints/smmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smmu_shift.sdc"]

# interrupt and scan ports, which the specification's budgets leave out
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"
