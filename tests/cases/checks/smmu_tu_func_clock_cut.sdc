# partition clock tree cut at its root buffer
source [file join [file dirname [info script]] ../../../constraints/smmu_tu_func.sdc]
set_disable_timing [get_cells clkbuf_0_clk]
