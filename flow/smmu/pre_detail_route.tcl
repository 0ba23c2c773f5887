# The incremental routes of the repairs leave a few gcell edges over capacity
# at the corners of the blocks. A complete route of the repaired design, in a
# session of its own, clears them before the detailed router reads the guides.
source [file join $::env(SMMU_FLOW) route_layers.tcl]
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
