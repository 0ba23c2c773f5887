# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(TU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tree figures
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 3
    report_clock_skew -corner $corner -digits 3
}
report_cts

source [file join $::env(TU_FLOW) scan_enable_gates.tcl]

# setup
repair_timing_helper -setup

# Hold is mended with buffers first, because the kit update bans the delay
# cells. Only endpoints that buffers cannot reach get delay cells.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set_dont_use $::env(TU_DELAY_CELLS)
repair_timing_helper -hold
unset_dont_use $::env(TU_DELAY_CELLS)
if {[sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {
    repair_timing_helper -hold
}

# hold cells against the cell area
set micron [$block getDbUnitsPerMicron]
set hold_count 0
set hold_area 0.0
set delay_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $before [$inst getName]]} continue
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    if {[string match sg13g2_dlygate* [$master getName]]} {
        incr delay_count
    }
}
puts [format "post_cts: hold cells %d (%d delay cells), %.1f um2, %.2f%% of %.1f um2 of cells" \
    $hold_count $delay_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]

source [file join $::env(TU_FLOW) port_buffers.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner {slow fast} {
    puts [format "post_cts: %s setup %.3f ns, tns %.3f ns, hold %.3f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}
