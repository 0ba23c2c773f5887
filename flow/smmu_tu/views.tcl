read_liberty $::env(TU_VIEW_LIB)
read_db $::env(TU_DB)

# The constraints leave out set_driving_cell under TIMING_VIEW, because the
# model would count the port's driver into every arc. The port budgets are
# placed at the mean clock arrival of the routed tree, so the wires are read
# before the constraints, and again after them for the output loads.
set ::clock_tree_built 1
read_spef $::env(TU_VIEW_SPEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
read_spef $::env(TU_VIEW_SPEF)

# mean late arrival at the registers' clock pins, to which the top aligns its own registers
# spare flops have their clock tied and are left out
set arrivals {}
foreach pin [all_registers -clock_pins] {
    if {![string match spare_* [get_full_name $pin]]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set latency [open [file rootname $::env(TU_VIEW_OUT)].latency w]
puts $latency [format %.4f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
close $latency

write_timing_model -library_name smmu_tu_$::env(TU_VIEW_CORNER) -cell_name smmu_tu $::env(TU_VIEW_OUT)
puts "views: $::env(TU_VIEW_CORNER) worst setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"

if {[info exists ::env(TU_VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(TU_VIEW_LEF)
}
