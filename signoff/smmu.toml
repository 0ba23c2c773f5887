include = "signoff/smmu.limits.toml"
design = "designs/smmu.json"
# the top is large enough that every tool gets twice its time
patience = 2

[files]
synth = "build/synth/smmu/smmu.v"
def = "build/smmu/final/smmu.def"
gds = "build/smmu/final/smmu.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the partition's abstract and timing views, written from its placed database
[[macro]]
name = "smmu_tu"
lef = "build/smmu_tu/views/smmu_tu.lef"
gds = "build/smmu_tu/final/smmu_tu.gds"
lib = { slow = "build/smmu_tu/views/smmu_tu_slow.lib", typical = "build/smmu_tu/views/smmu_tu_typ.lib", fast = "build/smmu_tu/views/smmu_tu_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/smmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smmu_shift.sdc"]

# interrupt and scan ports, which the specification's budgets leave out
[[timing.port]]
name = "irq"
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 15

# shift mode keeps the functional budgets at its 40 ns period; scan data gets half the period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "s*_axi_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "m*_axi_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "w_axi_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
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

# over 10,000 cells the extra rules are left out, as at a release
[decks]
extra_rules = false
