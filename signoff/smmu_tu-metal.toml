include = ["signoff/smmu_tu.limits.toml", "signoff/smmu_tu.common.toml"]

# the partition's layout after the kit update, from which the change starts
[vars]
start = "build/eco/smmu_tu/final/smmu_tu.def"

# The function does not change, so the reference is the kit update's own.
[files]
synth = "build/eco/synth/smmu_tu/smmu_tu.v"
def = "build/metal/smmu_tu/final/smmu_tu.def"
gds = "build/metal/smmu_tu/final/smmu_tu.gds"

[frozen]
start = "$start"
keep = ["base_layers", "pins", "outline"]
reason = "the change is made in metal alone, by spare cells that the layout already holds, so cells, places and fill stay as they are"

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
