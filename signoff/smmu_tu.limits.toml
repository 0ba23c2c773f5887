# translation unit partition: placed four times in smmu
kind = "block"
kit = "ihp-sg13g2"
# twice the estimate of 16,000 cells
cells = 32000

[limits]
# 1% of the 3% static drop per rail is the partition's share
ir_drop_pct = 1.0

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[goal]]
figure = "bench_hit_translations_per_cycle"
min = 1.0

[[goal]]
figure = "bench_utlb_hit_cycles"
max = 4

# outline at RTL freeze, sized for 58% utilization: die 1,872.00 x 453.60 um
[[goal]]
figure = "die_area_um2"
min = 849138.5
max = 849139.5
