include = ["signoff/smmu.limits.toml", "signoff/smmu.common.toml", "signoff/smmu.layout.toml"]

# over 10,000 cells the extra rules are left out, as at a release; smmu-drc runs them
[decks]
extra_rules = false
