# A gate that a partition output drives needs a diode beside it, because the
# partition's abstract hides the wire inside it from the router's antenna
# check. Gates that repair adds after the diodes went in, or that replace a
# guarded one, get theirs here: each load without a diode on its net within
# REACH microns gets one at its own place, for legalization to move.
proc partition_output_diodes {block partition_cell prefix reach} {
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$reach * $dbu}]
    set index 0
    set added 0
    foreach partition [$block getInsts] {
        if {[[$partition getMaster] getName] ne $partition_cell} continue
        foreach iterm [$partition getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set diodes {}
            set gates {}
            foreach load [$net getITerms] {
                set inst [$load getInst]
                set name [[$inst getMaster] getName]
                if {$name eq "sg13g2_antennanp"} {
                    lappend diodes [$inst getLocation]
                } elseif {[$load isInputSignal] && $name ne $partition_cell} {
                    lappend gates $inst
                }
            }
            foreach gate $gates {
                lassign [$gate getLocation] x y
                set near 0
                foreach place $diodes {
                    lassign $place diode_x diode_y
                    if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
                        set near 1
                        break
                    }
                }
                if {$near} continue
                while {[$block findInst $prefix$index] ne "NULL"} {
                    incr index
                }
                set diode [odb::dbInst_create $block $master $prefix$index]
                $diode setLocation $x $y
                $diode setPlacementStatus PLACED
                [$diode findITerm A] connect $net
                lappend diodes [list $x $y]
                incr added
            }
        }
    }
    return $added
}
