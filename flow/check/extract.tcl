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

# The flow lowered the cut resistances for its estimates, and sign-off
# extracts with the kit's own values, so those are taken again from the
# technology LEF.
set lef [open $::env(CHECK_TECH_LEF)]
set tech [ord::get_db_tech]
set layer ""
set cuts 0
while {[gets $lef line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            set layer ""
        }
    } elseif {[regexp {^END\s} $line]} {
        set layer ""
    } elseif {$layer ne "" && [$layer getType] eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        $layer setResistance $ohms
        incr cuts
    }
}
close $lef
if {!$cuts} {
    error "no cut resistance in $::env(CHECK_TECH_LEF)"
}

foreach corner $::env(CHECK_CORNERS) {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES_$corner)
    write_spef [file join $::env(CHECK_SPEF_DIR) $::env(CHECK_LEVEL)_$corner.spef]
}
