design = "designs/smmu.json"
# the top is large enough that every tool gets twice its time
patience = 2

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/smmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smmu_shift.sdc"]

# the constraints' data slew limit; clock paths are held to 0.25 ns there
[timing]
max_slew_ns = 1.0

# interrupt and scan ports, which the specification's budgets leave out
[[timing.port]]
name = "irq"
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

# shift mode keeps the functional budgets at its 40 ns period; scan data gets half the period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "s*_axi_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "m*_axi_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "w_axi_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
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

# fixed fields of the walk master, as the interface specification sets them
[[allow]]
what = "constant_output"
names = ["w_axi_arburst", "w_axi_arcache", "w_axi_arlen", "w_axi_arsize", "w_axi_arlock", "w_axi_arprot", "w_axi_arqos", "w_axi_awburst", "w_axi_awcache", "w_axi_awlen", "w_axi_awsize", "w_axi_awlock", "w_axi_awprot", "w_axi_awqos", "w_axi_awid", "w_axi_wstrb"]
reason = "walk reads are single beats of 64 bits and fault records two-beat bursts with AWID 0 and all strobes, with fixed cache and protection attributes"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_penable"]
reason = "registers are 32-bit words and ignore the protection type; a transfer is taken in its setup phase, so the access phase's enable adds nothing the register file needs"

[[allow]]
what = "unread_input"
names = ["w_axi_bid", "w_axi_rid[2]", "w_axi_rid[3]", "w_axi_rlast"]
reason = "one record write is outstanding at a time, read IDs are the walk slots 0 to 3, and every read is a single beat"

[[allow]]
what = "unread_input"
names = ["w_axi_rdata[5]", "w_axi_rdata[6]", "w_axi_rdata[7]", "w_axi_rdata[8]", "w_axi_rdata[9]", "w_axi_rdata[60]", "w_axi_rdata[61]", "w_axi_rdata[62]", "w_axi_rdata[63]"]
reason = "reserved bits of descriptors (9:5) and of stream-table entries (63:60), which the tables' formats ignore"

# clock-domain crossings of the APB handshake and the two resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first", "u_core_reset.second"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its own two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.first", "u_apb_reset.second"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and released through its own two-stage synchronizer on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge", "u_apb_bridge.request", "u_apb_reset.second", "u_core_reset.second"]
reason = "the four-phase request and acknowledge, and each domain's reset seen by the other end, pass through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.access_addr", "u_apb_bridge.access_strb", "u_apb_bridge.access_wdata", "u_apb_bridge.access_write"]
reason = "the transfer's command is held on pclk while the request is up and is used on clk only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_rdata", "u_apb_bridge.response_error"]
reason = "the response is held on clk from the acknowledge on and is taken on pclk only after the synchronized acknowledge rises"

# core of the outline fixed at RTL freeze (the die area is a locked limit): die 3,156.00 x 2,079.00 um, core 3,121.44 x 2,041.20 um
[[goal]]
figure = "core_area_um2"
min = 6371483
max = 6371484
