set out $::env(ECO_OUT)
file mkdir $out
source $::env(ECO_SESSION)
set banned {}
set ::env(ECO_ANTENNA_MARGIN) $::env(TU_ANTENNA_MARGIN)

# The estimates before routing read the port paths out of the east buses'
# flops up to 0.4 ns better than sign-off does (release 1.1: +0.525 ns at
# global route, +0.100 ns at sign-off on m_axi_wdata[27]). Setup is therefore
# repaired once more on the routed design, on extracted wires, with a margin
# for the rest of the difference.
load_design $::env(ECO_START_DB) routed
require_linked
write_figures routed

record_start_instances
routing_layers
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
start_edits
repair_timing -setup -setup_margin $::env(TU_ROUTED_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_cell_moves
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves
clear_wire_loops
lassign [finish_edits repaired] markers violations
extract repaired
write_figures repaired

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
