define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_REPORT_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

# updated wire models
source [file join $::env(ECO_KIT) setRC.tcl]
extract_parasitics -ext_model_file [file join $::env(ECO_KIT) rcx_patterns.rules]
set spef [file rootname $::env(ECO_REPORT)].spef
write_spef $spef
read_spef $spef

set report [open $::env(ECO_REPORT) w]
foreach corner {slow fast} {
    puts $report [format "setup_slack_%s_ns %.3f" $corner [sta::worst_slack -max -corner $corner]]
    puts $report [format "hold_slack_%s_ns %.3f" $corner [sta::worst_slack -min -corner $corner]]
    puts $report [format "hold_tns_%s_ns %.3f" $corner [sta::total_negative_slack -min -corner $corner]]
}
puts $report "max_slew_violations [sta::max_slew_violation_count]"
puts $report "max_capacitance_violations [sta::max_capacitance_violation_count]"
close $report
report_checks -path_delay min -corner fast -digits 3 -group_path_count 3 >> $::env(ECO_REPORT)
