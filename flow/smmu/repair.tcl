source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Setup only. With ideal clocks the macros' inputs miss hold by up to 0.65 ns,
# which the early macro clock of the clock tree covers, so delay cells placed
# here would only stay behind and lengthen the address paths.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -placement

# Rebuffering would otherwise take delay cells as buffers, which the kit update
# bans, and which the scan chain check does not trace through.
set_dont_use $::env(SMMU_DELAY_CELLS)
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
source [file join $::env(SMMU_FLOW) bus_repeaters.tcl]
detailed_placement
check_placement

write_db $::env(RESULTS_DIR)/$::env(SMMU_REPAIR_STAGE).odb
