# Repair shares tie cells only among close neighbours, which leaves many
# register reset pins with a tie cell each. A tie cell with spare fanout hands
# its loads to the nearest one of the same kind that can take them all within
# the reach, up to the library's fanout limit of 8; the kit sets no distance
# for constant nets. Shared nets are kept from later repair, which would split
# them again. Ties of ports and of macro pins are left as they are.
proc merge_ties {block reach fanout} {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$reach * $dbu}]
    set ties {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_tie* $master] || [string match spare_* [$inst getName]]} continue
        set out ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set out $iterm
            }
        }
        if {$out eq "" || [$out getNet] eq "NULL"} continue
        set net [$out getNet]
        if {[llength [$net getBTerms]]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $out} continue
            if {[[[$iterm getInst] getMaster] getType] ne "CORE"} {
                set loads {}
                break
            }
            lappend loads $iterm
        }
        if {![llength $loads]} continue
        lassign [$inst getLocation] x y
        dict set ties $inst [list $master $net $x $y [llength $loads]]
    }

    set before [dict size $ties]
    set merged 0
    set order [lsort -integer -index 1 [lmap {inst info} $ties { list $inst [lindex $info 4] }]]
    foreach pair $order {
        set donor [lindex $pair 0]
        if {![dict exists $ties $donor]} continue
        lassign [dict get $ties $donor] master net x y count
        if {$count >= $fanout} continue
        set best ""
        set best_distance $reach
        dict for {other info} $ties {
            lassign $info other_master other_net other_x other_y other_count
            if {$other eq $donor || $other_master ne $master || $other_count + $count > $fanout} continue
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance <= $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        if {$best eq ""} continue

        lassign [dict get $ties $best] best_master best_net best_x best_y best_count
        $net setDoNotTouch 0
        $best_net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $donor} continue
            $iterm disconnect
            $iterm connect $best_net
        }
        dict unset ties $donor
        odb::dbInst_destroy $donor
        odb::dbNet_destroy $net
        dict set ties $best [list $best_master $best_net $best_x $best_y [expr {$best_count + $count}]]
        $best_net setDoNotTouch 1
        incr merged
    }
    return [list $before [expr {$before - $merged}]]
}
