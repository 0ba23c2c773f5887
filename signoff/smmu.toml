include = ["signoff/smmu.limits.toml", "signoff/smmu.common.toml", "signoff/smmu.layout.toml"]

# over 10,000 cells the extra rules are left out, as at a release; smmu-drc runs them
[decks]
extra_rules = false

# each fault puts one of the mended faults back, and the testbench must fail on it
[[fault]]
patch = "tests/faults/unit_w_before_aw.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fq_prod_unmasked.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/write_error_advances.patch"
fails = "bench"
