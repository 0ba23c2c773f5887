# The partition's abstract hides the wire inside it from the router's antenna
# check. Where that wire climbs to Metal4 or above between the driver and the
# pin, its lower metal at the pin joins the driver only through that layer, so
# a top gate on the net is unprotected while Metal3 is etched. Such outputs
# are read from the partition's wire table (flow/common/partition_outputs.py).
# Outputs wired below Metal4 reach their driver's diffusion by the pin's own
# layer, and their gates need no diode for the partition's sake.
proc partition_outputs_above_metal3 {table} {
    set handle [open $table]
    set outputs [dict create]
    set header {}
    while {[gets $handle line] >= 0} {
        if {[string match #* $line]} continue
        set fields [split $line \t]
        if {![llength $header]} {
            set header $fields
            continue
        }
        if {[llength $fields] != [llength $header]} {
            error "partition outputs: cannot read '$line' in $table"
        }
        set upper 0.0
        foreach name $header value $fields {
            if {$name in {Metal4 Metal5}} {
                set upper [expr {$upper + $value}]
            }
        }
        if {$upper > 0} {
            dict set outputs [lindex $fields 0] 1
        }
    }
    close $handle
    if {[lrange $header 0 0] ne "pin"} {
        error "partition outputs: $table has no header"
    }
    return $outputs
}

# Each gate on such an output gets a diode. Gates that repair adds after the
# diodes went in, or that replace a guarded one, get theirs here: each load
# without a diode on its net within REACH microns gets one at its own place,
# for legalization to move.
proc partition_output_diodes {block partition_cell prefix reach} {
    set guarded [partition_outputs_above_metal3 $::env(SMMU_PARTITION_OUTPUTS)]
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
            if {![dict exists $guarded [[$iterm getMTerm] getName]]} continue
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
