# top level with four smmu_tu partitions and 11 SRAM macros
kind = "block"
kit = "ihp-sg13g2"
# twice the estimate of 14,000 cells of the top's own logic
cells = 28000

[limits]
# 2% of the 3% static drop per rail is the top's share
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# master-side AXI
[[timing.port]]
name = "s*_axi_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 15

# interconnect-side AXI
[[timing.port]]
name = "m*_axi_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 15

# walk AXI
[[timing.port]]
name = "w_axi_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 15

# APB on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[goal]]
figure = "bench_hit_translations_per_cycle"
min = 1.0

[[goal]]
figure = "bench_utlb_hit_cycles"
max = 4

[[goal]]
figure = "bench_stlb_hit_cycles"
max = 10

# outline at RTL freeze, sized for 52% utilization: die 3,156.00 x 2,079.00 um
[[goal]]
figure = "die_area_um2"
min = 6561323.5
max = 6561324.5
