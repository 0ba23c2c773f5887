[files]
synth = "build/eco/synth/smmu/smmu.v"
def = "build/eco/smmu/final/smmu.def"
gds = "build/eco/smmu/final/smmu.gds"

# The ECO changes only cells: stand-ins where the update bans a cell, and
# repair under the raised capacitance. Stand-ins are legalized beside the cell
# that they replace, so placement and logic cannot be kept whole, and the
# project's count script judges those changes.
[frozen]
start = "build/smmu/final/smmu.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the kit update is applied as an ECO on the signed-off layout, whose outline and pins stay as they are"

# the updated kit, derived from the installed kit by the ECO flow
[platform]
lef = ["build/eco/kit/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "build/eco/kit/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "build/eco/kit/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "build/eco/kit/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "build/eco/kit/rcx_patterns.rules"

# the partition after its own ECO, with views on the updated wires
[[macro]]
name = "smmu_tu"
lef = "build/eco/smmu_tu/views/smmu_tu.lef"
gds = "build/eco/smmu_tu/final/smmu_tu.gds"
report = "build/signoff/smmu_tu-eco/report.json"
lib = { slow = "build/eco/smmu_tu/views/smmu_tu_slow.lib", typical = "build/eco/smmu_tu/views/smmu_tu_typ.lib", fast = "build/eco/smmu_tu/views/smmu_tu_fast.lib" }
