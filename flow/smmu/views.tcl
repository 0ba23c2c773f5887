foreach library $::env(SMMU_VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(SMMU_VIEW_DB)

# The constraints leave out set_driving_cell under TIMING_VIEW, because the
# model would count the port's driver into every arc. The port budgets are
# placed at the mean clock arrival of the routed tree, so the wires are read
# before the constraints, and again after them for the output loads.
set ::clock_tree_built 1
read_spef $::env(SMMU_VIEW_SPEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
read_spef $::env(SMMU_VIEW_SPEF)

write_timing_model -library_name smmu_$::env(SMMU_VIEW_CORNER) -cell_name smmu $::env(SMMU_VIEW_OUT)
puts "views: $::env(SMMU_VIEW_CORNER) worst setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"

if {[info exists ::env(SMMU_VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(SMMU_VIEW_LEF)
}
