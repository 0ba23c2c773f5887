# interrupt output without its budget
source [file join [file dirname [info script]] ../../../constraints/smmu_func.sdc]
unset_output_delay -clock [get_clocks clk] [get_ports irq]
