# 0.5 ns more hold uncertainty, which the macro data inputs miss
source [file join [file dirname [info script]] ../../../constraints/smmu_func.sdc]
set_clock_uncertainty -hold 0.55 [get_clocks clk]
