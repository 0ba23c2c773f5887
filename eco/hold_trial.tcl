set kit $::env(ECO_KIT)
set out $::env(ECO_OUT)
file mkdir $out
source [file join [file dirname [info script]] session.tcl]
source [file join $kit standins.tcl]
set banned [dict keys $standins]

# the first round of the ECO's repair up to its hold repair, which takes the
# options under trial
load_design $::env(ECO_START_DB) trial
require_linked
record_start_instances
routing_layers
set_dont_use $::env(DONT_USE_CELLS)
start_edits

set scan_enable {func 0 shift 1}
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

proc hold_cells {} {
    llength [lsearch -all -glob [lmap inst [$::block getInsts] {$inst getName}] hold*]
}
set before [hold_cells]
repair_timing -hold -skip_cell_moves {*}$::env(ECO_HOLD_OPTIONS)
puts "hold trial ($::env(ECO_HOLD_OPTIONS)): [expr {[hold_cells] - $before}] hold buffers"
foreach scene $scenes {
    puts [format "hold trial %s: worst hold %+.3f ns" $scene [sta::worst_slack -min -scene $scene]]
}
