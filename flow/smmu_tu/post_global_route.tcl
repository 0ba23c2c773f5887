global_route -start_incremental
source [file join $::env(TU_FLOW) port_buffers.tcl]

# Diodes go in with a margin on the ratios, because each later round of repair
# costs another pass of the detailed router.
repair_antennas sg13g2_antennanp -ratio_margin $::env(TU_ANTENNA_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# delay cells are free again for later stages
unset_dont_use $::env(TU_DELAY_CELLS)
