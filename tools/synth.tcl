proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "synthesis needs $name" }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
set_thread_count [setting SYNTH_THREADS 1]

# libraries, standard cells first for the units and macros last
foreach lib [setting SYNTH_LIBS] {
    read_liberty $lib
}
foreach lef [setting SYNTH_LEFS] {
    read_lef $lef
}
set_dont_use [setting SYNTH_DONT_USE]
# the clock-gate wrapper instantiates this cell, which the library marks dont-use
unset_dont_use sg13g2_slgcp_1

# registers
# Every register of the RTL keeps its own flop, so that the sign-off RTL check
# can pair them and the scan chains hold what the RTL names.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [setting SYNTH_RESETS rst_n]

# sources
set read_options [list -top $top]
foreach box [setting SYNTH_BLACKBOXES none] {
    if {$box ne "none"} { lappend read_options -blackbox $box }
}
foreach parameter [setting SYNTH_PARAMETERS none] {
    if {$parameter ne "none"} { lappend read_options -parameter $parameter }
}
read_rtl {*}$read_options {*}[setting SYNTH_SOURCES]

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# clock gates
# An instantiated gate whose enable is constant would be removed without this.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v
