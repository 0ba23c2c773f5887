source [file join $::env(SMMU_FLOW) bus_layers.tcl]
source [file join $::env(SMMU_FLOW) scan_enable.tcl]
source [file join $::env(SMMU_FLOW) share_ties.tcl]
source [file join $::env(SMMU_COMMON) spares.tcl]
global_connect
detailed_placement
