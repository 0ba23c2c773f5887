# 1 ns more setup uncertainty, which no worst path meets
source [file join [file dirname [info script]] ../../../constraints/smmu_func.sdc]
set_clock_uncertainty -setup 1.26 [get_clocks clk]
