# The tie repair gives each tied input its own tie cell. The SRAMs hold their
# BIST inputs, bit masks and delay selects at constants, about 2,000 pins, so
# these pins share tie cells instead: neighbours along the pin edge that take
# the same value, up to the kit's fanout limit, within the reach below. Repair
# would give each pin its own tie cell again, so the shared nets are kept from
# it. Each shared tie cell sits just outside the pin edge, in the middle of its
# pins, because the placer keeps out of the channels that the pins face.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout $::env(SMMU_TIE_FANOUT)
set reach [expr {$::env(SMMU_TIE_REACH) * $dbu}]

proc tie_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set memories {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend memories $inst
    }
}

set before 0
set after 0
set shared [dict create]
foreach memory $memories {

    # tied pins by value, in order along the edge
    set tied [dict create]
    foreach iterm [$memory getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set tie [tie_driver $net]
        if {$tie eq "NULL" || [llength [$net getITerms]] != 2} continue
        set box [$iterm getBBox]
        dict lappend tied [[$tie getMaster] getName] [list [$box xMin] $iterm $tie]
    }

    set macro_box [$memory getBBox]
    set middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
    dict for {master pins} $tied {
        set groups {}
        set group {}
        foreach pin [lsort -integer -index 0 $pins] {
            incr before
            lassign $pin x iterm tie
            if {[llength $group] == $fanout || ([llength $group] && $x - [lindex $group 0 0] > $reach)} {
                lappend groups $group
                set group {}
            }
            if {![llength $group]} {
                lappend group $pin
                incr after
                continue
            }

            # the pin joins the group's first tie cell, and its own goes
            set net [$iterm getNet]
            $iterm disconnect
            $iterm connect [[lindex $group 0 1] getNet]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
            dict set shared [$iterm getNet] 1
            lappend group $pin
        }
        lappend groups $group

        foreach group $groups {
            set x 0
            foreach pin $group {
                incr x [lindex $pin 0]
            }
            set cell [lindex $group 0 2]
            set pin_box [[lindex $group 0 1] getBBox]
            if {[$pin_box yMin] < $middle} {
                set y [expr {[$macro_box yMin] - [[$cell getMaster] getHeight]}]
            } else {
                set y [$macro_box yMax]
            }
            $cell setLocation [expr {$x / [llength $group]}] $y
            $cell setPlacementStatus PLACED
        }
    }
}
foreach net [dict keys $shared] {
    $net setDoNotTouch 1
}
puts "tie cells: $before SRAM pins tied by $after tie cells"
