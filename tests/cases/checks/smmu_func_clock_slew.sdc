# clock-path slew limit below what the tree gives
source [file join [file dirname [info script]] ../../../constraints/smmu_func.sdc]
set_max_transition -clock_path 0.05 [get_clocks clk]
