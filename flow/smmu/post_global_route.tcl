global_route -start_incremental

# A memory output may drive 64 fF at most. Where its loads lie far from the
# pin edge, repair buffers the net at the loads' end, and the long wire that
# stays on the memory's side breaks that limit once extracted. Such a net
# gets a buffer at the memory's pin instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach_limit [expr {$::env(SMMU_MEMORY_OUTPUT_REACH) * $dbu}]
set buffered 0
foreach memory [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$memory getMaster] getName]]} continue
    foreach iterm [$memory getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set reach 0
        foreach load [$net getITerms] {
            if {[$load getInst] eq $memory} continue
            set box [$load getBBox]
            set reach [expr {max($reach, abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y))}]
        }
        if {$reach <= $reach_limit} continue
        insert_buffer -net [$net getName] -buffer_cell $::env(SMMU_MEMORY_OUTPUT_BUFFER) \
            -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
            -buffer_name memory_output -net_name memory_output
        incr buffered
    }
}
puts "memory outputs: $buffered nets buffered at the pin"

# Both modes hold scan_en constant, so repair leaves the slew and load of its
# tree alone, while sign-off still judges them. Its case is lifted for this
# repair. The capacitance margin is wide, because the extracted wires of the
# translated buses, about 1.2 mm from a partition to the east ports, load
# their drivers up to a third more than the estimate on global routes.
# The tree builder moves clock gates to their registers, away from the
# scan-enable leaves that placement grouped them with, so the leaves are free
# for this repair now that placement can no longer take them out.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_en_leaf_* [$inst getName]]} {
        $inst setDoNotTouch 0
        [[$inst findITerm X] getNet] setDoNotTouch 0
    }
}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SMMU_SLEW_MARGIN) -cap_margin $::env(SMMU_CAP_MARGIN)
set_case_analysis 0 [get_ports scan_en]

# Timing is repaired here rather than by the flow's own step, so that hold
# cells go only to ends that miss the margin.
# The register nearest the mean clock arrival was chosen for the port budgets
# on the tree's estimated wires. The repairs since have moved the arrivals, and
# a reference that stood 0.09 ns late at the fast corner gave the master-side
# read data 3 to 7 hold cells a bit, so it is chosen again on these routes.
set ::clock_tree_built 1
set ::port_reference_corner fast
read_sdc $::env(SMMU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 {*}$::env(PNR_HOLD_ARGS)
source [file join $::env(SMMU_FLOW) port_buffers.tcl]
source [file join $::env(SMMU_FLOW) bus_repeaters.tcl]

# Diodes go in with a margin on the ratios, because each later round of repair
# costs another pass of the detailed router.
repair_antennas sg13g2_antennanp -ratio_margin $::env(SMMU_ANTENNA_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# delay cells are free again for later stages
unset_dont_use $::env(SMMU_DELAY_CELLS)
