read_db $::env(CHECK_DB)

# The final netlist of the flow leaves out the antenna diodes, whose pins the
# extracted nets pass through, so the netlist is written again with every cell
# that has a signal pin.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals [lmap term [$master getMTerms] { if {[$term getSigType] ni {POWER GROUND}} { set term } else continue }]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)

source [file join [file dirname [info script]] .. common cut_resistance.tcl]
kit_cut_resistances $::env(CHECK_TECH_LEF)

foreach corner $::env(CHECK_CORNERS) {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES_$corner)
    write_spef [file join $::env(CHECK_SPEF_DIR) $::env(CHECK_LEVEL)_$corner.spef]
}
