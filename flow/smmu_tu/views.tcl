read_liberty $::env(TU_VIEW_LIB)
read_db $::env(TU_DB)

# The constraints leave out set_driving_cell under TIMING_VIEW, because the
# model would count the port's driver into every arc. The tree is built, so
# the arcs carry its insertion delay.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TU_RCX_RULES)
set spef [file rootname $::env(TU_VIEW_OUT)].spef
write_spef $spef
read_spef $spef

write_timing_model -library_name smmu_tu_$::env(TU_VIEW_CORNER) -cell_name smmu_tu $::env(TU_VIEW_OUT)
puts "views: $::env(TU_VIEW_CORNER) worst setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"

if {[info exists ::env(TU_VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(TU_VIEW_LEF)
}
