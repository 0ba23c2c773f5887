include = ["signoff/smmu.limits.toml", "signoff/smmu.common.toml"]

# the top's layout after the kit update, from which the change starts
[vars]
start = "build/eco/smmu/final/smmu.def"

# The function does not change, so the reference is the kit update's own.
[files]
synth = "build/eco/synth/smmu/smmu.v"
def = "build/metal/smmu/final/smmu.def"
gds = "build/metal/smmu/final/smmu.gds"

[frozen]
start = "$start"
keep = ["base_layers", "pins", "outline"]
reason = "the change is made in metal alone, by spare cells that the layout already holds, so cells, places and fill stay as they are"

# over 10,000 cells the extra rules are left out, as at a release
[decks]
extra_rules = false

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

# the partition as released after the kit update, not its metal trial
[[macro]]
name = "smmu_tu"
lef = "build/eco/smmu_tu/views/smmu_tu.lef"
gds = "build/eco/smmu_tu/final/smmu_tu.gds"
report = "build/signoff/smmu_tu-eco/report.json"
lib = { slow = "build/eco/smmu_tu/views/smmu_tu_slow.lib", typical = "build/eco/smmu_tu/views/smmu_tu_typ.lib", fast = "build/eco/smmu_tu/views/smmu_tu_fast.lib" }
