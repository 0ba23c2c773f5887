include = ["signoff/smmu_tu.limits.toml", "signoff/smmu_tu.common.toml"]

[files]
synth = "build/synth/smmu_tu/smmu_tu.v"
def = "build/smmu_tu/final/smmu_tu.def"
gds = "build/smmu_tu/final/smmu_tu.gds"
