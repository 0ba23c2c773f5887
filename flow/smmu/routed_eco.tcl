set out $::env(ECO_OUT)
file mkdir $out
source $::env(ECO_SESSION)
set banned {}
set ::env(ECO_ANTENNA_MARGIN) $::env(SMMU_ANTENNA_MARGIN)

# The wires on global routes gave some nets less than half of their extracted
# load, such as hold inverters on memory inputs and memory outputs with a
# repair buffer beyond the macro's halo. Slew and load are therefore repaired
# once more on the routed design, on extracted wires.
# Port budgets follow the register nearest the fast corner's mean, as in the
# repair on global routes. Both modes take it from the functional scene.
set ::port_reference_corner func_fast
load_design $::env(ECO_START_DB) routed
require_linked
write_figures routed

record_start_instances
routing_layers
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers

# Both modes hold scan_en constant, so the timer gives its tree no slew, while
# sign-off still judges it. Its case is lifted for the repair. A new route can
# load a driver more than its estimate did, so the repair runs again on the
# routed result while limits are still broken, three rounds at most.
set scan_enable {func 0 shift 1}

# pins whose slew reaches into the repair's margin below the data and clock
# limits of the constraints, which SMMU_DATA_SLEW_LIMIT and
# SMMU_CLOCK_SLEW_LIMIT repeat
proc margin_slew_violations {} {
    set keep [expr {1.0 - $::env(SMMU_ECO_SLEW_MARGIN) / 100.0}]
    set_max_transition [expr {$::env(SMMU_DATA_SLEW_LIMIT) * $keep}] [current_design]
    set_max_transition -clock_path [expr {$::env(SMMU_CLOCK_SLEW_LIMIT) * $keep}] [all_clocks]
    set count [sta::max_slew_violation_count]
    set_max_transition $::env(SMMU_DATA_SLEW_LIMIT) [current_design]
    set_max_transition -clock_path $::env(SMMU_CLOCK_SLEW_LIMIT) [all_clocks]
    return $count
}
source [file join $::env(SMMU_COMMON) partition_diodes.tcl]
for {set round 1} {$round <= 3} {incr round} {
    start_edits
    dict for {mode value} $scan_enable {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    repair_design -slew_margin $::env(SMMU_ECO_SLEW_MARGIN) -cap_margin $::env(SMMU_ECO_CAP_MARGIN)
    dict for {mode value} $scan_enable {
        set_mode $mode
        set_case_analysis $value [get_ports scan_en]
    }
    set_mode [lindex $::env(ECO_MODES) 0]
    repair_timing -hold -hold_margin $::env(SMMU_ECO_HOLD_MARGIN) -skip_cell_moves {*}$::env(PNR_HOLD_ARGS)
    puts "diodes beside gates on partition outputs: [partition_output_diodes $::block smmu_tu partition_antenna_ $::env(SMMU_DIODE_REACH)]"
    lassign [finish_edits repaired] markers violations
    extract repaired
    set figures [write_figures repaired]
    # Sign-off's extraction reads slews above the flow's, so a round is judged
    # with the repair's own margin, not at the limits alone.
    set broken [expr {[margin_slew_violations] + [dict get $figures max_capacitance_violations]}]
    set short 0
    foreach scene $::scenes {
        if {[dict get $figures hold_slack_${scene}_ns] < $::env(SMMU_ECO_HOLD_MARGIN)} {
            incr short
        }
    }
    puts "repair round $round: $broken slews within the margin of their limit or loads over theirs, $short scenes under the hold margin"
    if {!$broken && !$short} break
}

# fill, supplies and results
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set wiring [check_wiring]
puts "wiring faults: $wiring"
if {$markers || $violations || $wiring} {
    error "the repair left $markers router and $violations antenna violations, and $wiring wiring faults"
}
write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
