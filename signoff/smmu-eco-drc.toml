include = ["signoff/smmu.limits.toml", "signoff/smmu.common.toml", "signoff/smmu-eco.layout.toml"]

# the same layout with the kit's extra rules, run once on each final GDS ahead of hand-off
