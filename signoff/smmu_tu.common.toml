design = "designs/smmu_tu.json"

[[mode]]
name = "func"
sdc = ["constraints/smmu_tu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smmu_tu_shift.sdc"]

# the constraints' data slew limit; clock paths are held to 0.25 ns there
[timing]
max_slew_ns = 1.0

# port budgets of the partition, the first split of the top's budgets
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "miss_*"
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"

# shift mode keeps the functional budgets at its 40 ns period; scan data gets half the period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "miss_*"
modes = ["shift"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset comes already synchronized from the top, so it has no synchronizer for test_mode to bypass; the port keeps the scan interface alike at both levels"

# core of the outline fixed at RTL freeze (the die area is a locked limit): die 1,872.00 x 453.60 um, core 1,856.64 x 438.48 um
[[goal]]
figure = "core_area_um2"
min = 814099
max = 814100
