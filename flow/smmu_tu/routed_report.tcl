define_corners slow fast
read_liberty -corner slow $::env(LIB_FILES)
read_liberty -corner fast $::env(TU_FAST_LIB)
read_db $::env(TU_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TU_RCX_RULES)
set spef [file rootname $::env(TU_REPORT)].spef
write_spef $spef
read_spef $spef

# cells by kind, fill left out
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
set kinds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    switch -glob -- [$inst getName] {
        hold* { set kind hold }
        clkbuf* - clkload* { set kind clock }
        ANTENNA* - input_antenna_* { set kind antenna }
        default { set kind other }
    }
    if {[string match sg13g2_dlygate* $name]} {
        set kind delay_$kind
    }
    dict incr kinds ${kind}_cells
    if {![dict exists $kinds ${kind}_area_um2]} {
        dict set kinds ${kind}_area_um2 0.0
    }
    dict set kinds ${kind}_area_um2 [expr {[dict get $kinds ${kind}_area_um2] + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]

set report [open $::env(TU_REPORT) w]
puts $report "cells $cells"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "utilization_pct [format %.2f [expr {100.0 * $cell_area / $core_area}]]"
dict for {key value} $kinds {
    puts $report "$key [format %.1f $value]"
}
foreach corner {slow fast} {
    puts $report "setup_slack_${corner}_ns [format %.3f [sta::worst_slack -max -corner $corner]]"
    puts $report "setup_tns_${corner}_ns [format %.3f [sta::total_negative_slack -max -corner $corner]]"
    puts $report "hold_slack_${corner}_ns [format %.3f [sta::worst_slack -min -corner $corner]]"
}
close $report

foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 3 >> $::env(TU_REPORT)
}
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 >> $::env(TU_REPORT)
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3 >> $::env(TU_REPORT)
