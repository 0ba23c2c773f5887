include = ["signoff/smmu_tu.limits.toml", "signoff/smmu_tu.common.toml"]

[files]
synth = "build/synth/smmu_tu/smmu_tu.v"
def = "build/smmu_tu/final/smmu_tu.def"
gds = "build/smmu_tu/final/smmu_tu.gds"

# each fault puts one of the unit's mended faults back, and the testbench must fail on it
[[fault]]
patch = "tests/faults/pending_room_two_free.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hit_in_fill_cycle.patch"
fails = "bench"
