include = ["signoff/smmu.limits.toml", "signoff/smmu.common.toml"]

# Release 1.3: the top after the kit update, with the fault-queue writer's rule
# fixed in metal by spare cells. Release 1.2's base layers, checked against the
# digest of its release build, are the start.
[vars]
start = "build/fix/release-1.2/smmu.def"

# the fixed RTL synthesized on the updated kit
[files]
synth = "build/fix/synth/smmu/smmu.v"
def = "build/fix/smmu/final/smmu.def"
gds = "build/fix/smmu/final/smmu.gds"

[frozen]
start = "$start"
keep = ["base_layers", "pins", "outline"]
layers = ["Metal5", "Via4", "TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "the fix is made in metal alone, by spare cells that release 1.2's layout holds, so cells, places and fill stay as they are, and Metal5 and the supply layers above it are not touched"

# release 1.2's rule, planted back into the fixed RTL
[[fault]]
patch = "tests/faults/release_1_2_write_error.patch"
fails = "bench"

# over 10,000 cells the extra rules are left out, as at a release; smmu-fix-drc runs them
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

# the partition as released after the kit update
[[macro]]
name = "smmu_tu"
lef = "build/eco/smmu_tu/views/smmu_tu.lef"
gds = "build/eco/smmu_tu/final/smmu_tu.gds"
report = "build/signoff/smmu_tu-eco/report.json"
lib = { slow = "build/eco/smmu_tu/views/smmu_tu_slow.lib", typical = "build/eco/smmu_tu/views/smmu_tu_typ.lib", fast = "build/eco/smmu_tu/views/smmu_tu_fast.lib" }
