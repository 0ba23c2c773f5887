# The flow lowered the cut resistances for its estimates, and sign-off
# extracts with the kit's own values, so those are taken again from the
# technology LEF.
proc kit_cut_resistances {tech_lef} {
    set lef [open $tech_lef]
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
        error "no cut resistance in $tech_lef"
    }
}
