define_corners slow fast
read_liberty -corner slow $::env(LIB_FILES)
read_liberty -corner fast $::env(TU_FAST_LIB)
read_db $::env(TU_DB)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# utilization: own cells over the core, fill and decap left out
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    incr cells
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]

set report [open $::env(TU_REPORT) w]
puts $report "cells $cells"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "core_um [format %.2f [expr {double([$core dx]) / $micron}]] x [format %.2f [expr {double([$core dy]) / $micron}]]"
puts $report "utilization_pct [format %.2f [expr {100.0 * $cell_area / $core_area}]]"
puts $report "worst_slack_ns [format %.3f [sta::worst_slack -max]]"
puts $report "total_negative_slack_ns [format %.3f [sta::total_negative_slack -max]]"
foreach corner {slow fast} {
    puts $report "worst_hold_slack_${corner}_ns [format %.3f [worst_slack -min -corner $corner]]"
}
close $report

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $::env(TU_REPORT)
report_checks -path_delay max -format end -group_path_count 40 >> $::env(TU_REPORT)

# congestion, from a global route that is not kept
source [file join [file dirname [info script]] fastroute.tcl]
global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file [file rootname $::env(TU_REPORT)]_congestion.rpt
