define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
    foreach library $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(HANDOFF_DB)

# The mode's constraints place the port budgets at a register whose clock
# arrival is nearest the mean at every corner. That choice needs the routed
# wires, and the file written here names the register, so it stands without
# the procedure that chose it.
set ::clock_tree_built 1
foreach corner $::env(HANDOFF_CORNERS) {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_SDC_OUT)

# The writer names the first corner's library in every set_driving_cell, and a
# session that has loaded another corner cannot read that. The name is taken
# out, so that the cell is found in whichever library is loaded.
set file [open $::env(HANDOFF_SDC_OUT)]
set text [read $file]
close $file
set drivers [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
if {!$drivers} {
    error "no set_driving_cell in $::env(HANDOFF_SDC_OUT)"
}
set file [open $::env(HANDOFF_SDC_OUT) w]
puts -nonewline $file $text
close $file
