set kit $::env(ECO_KIT)
set out $::env(ECO_OUT)
file mkdir $out
source [file join [file dirname [info script]] session.tcl]
source [file join $kit standins.tcl]
set banned [dict keys $standins]

# The derived libraries lack the banned cells, so an instance of one that
# the stand-ins missed stops the session here.
load_design $::env(ECO_START_DB) standins
require_linked
set db [ord::get_db]
write_figures standins

source [file join [file dirname [info script]] .. flow common partition_diodes.tcl]
proc partition_diodes {} {
    set added [partition_output_diodes $::block $::env(ECO_PARTITION_CELL) eco_partition_antenna_ $::env(ECO_DIODE_REACH)]
    puts "diodes beside gates on partition outputs: $added"
}

# routing session
record_start_instances
routing_layers
set_dont_use $::env(DONT_USE_CELLS)
start_edits

# Repair and route in rounds, each repair on the extracted wires of the round
# before. Every scene counts, so hold is repaired in the shift mode too. A
# round closes when every scene keeps the margins and no limit is broken.
set rounds $::env(ECO_ROUNDS)
# Both modes hold scan_en constant, so the timer gives its tree no slew, while
# sign-off still judges it. Its case is lifted for the repair of slew and load.
set scan_enable {func 0 shift 1}
for {set round 1} {$round <= $rounds} {incr round} {
    dict for {mode value} $scan_enable {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
    dict for {mode value} $scan_enable {
        set_mode $mode
        set_case_analysis $value [get_ports scan_en]
    }
    set_mode [lindex $::env(ECO_MODES) 0]
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_cell_moves
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
    if {[info exists ::env(ECO_PARTITION_CELL)]} {
        partition_diodes
    }
    write_figures repaired_$round
    lassign [finish_edits round_$round] markers violations

    extract round_$round
    set figures [write_figures round_$round]
    set closed [expr {[dict get $figures max_slew_violations] == 0
        && [dict get $figures max_capacitance_violations] == 0}]
    foreach scene $scenes {
        set closed [expr {$closed && [dict get $figures setup_slack_${scene}_ns] >= $::env(ECO_SETUP_MARGIN)
            && [dict get $figures hold_slack_${scene}_ns] >= $::env(ECO_HOLD_MARGIN)}]
    }
    if {$closed || $round == $rounds} break
    start_edits
}

# fill, supplies and results
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set wiring [check_wiring]
puts "wiring faults: $wiring"
if {$markers || $violations || $wiring} {
    error "the ECO left $markers router and $violations antenna violations, and $wiring wiring faults"
}
write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]

extract eco
write_figures eco
report_paths eco
set report [open [file join $out eco.txt] a]
puts $report "rounds $round"
puts $report "closed $closed"
puts $report "router_violations $markers"
puts $report "antenna_violations $violations"
puts $report "wiring_faults $wiring"
close $report
