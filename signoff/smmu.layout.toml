[files]
synth = "build/synth/smmu/smmu.v"
def = "build/smmu/final/smmu.def"
gds = "build/smmu/final/smmu.gds"

# the partition's abstract and timing views, written from its routed database
[[macro]]
name = "smmu_tu"
lef = "build/smmu_tu/views/smmu_tu.lef"
gds = "build/smmu_tu/final/smmu_tu.gds"
lib = { slow = "build/smmu_tu/views/smmu_tu_slow.lib", typical = "build/smmu_tu/views/smmu_tu_typ.lib", fast = "build/smmu_tu/views/smmu_tu_fast.lib" }
