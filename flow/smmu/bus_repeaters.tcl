# Repeaters of the translated buses go to the sides of the macro column.
#
# The buses cross the macro column on Metal5, over the macros. Repair puts a
# repeater at its ideal point, often over a macro, and legalization moves it
# into the nearest rows: the channels between the macros, above all the band
# between the two walk caches, whose pin edges face it. On the layout of
# commit 840cd0b that band held 324 bus repeaters, nearly all from the repair
# after the clock tree, and their wires took 98 to 109 of the band's Metal5
# tracks and most of its Metal3, where both caches' pins and the walker's nets
# need them. The router closed the band only on some rebuilds, and the
# kit update's stand-ins, which reroute these nets, did not close it.
#
# Each cell of a translated bus (a buffer or inverter of the chains that
# bus_layers.tcl follows from the partitions' m_axi pins) that stands inside
# the column, between the macros, goes to the nearer side of the column at its
# own height, outside the halos. Its wires then cross the macros on Metal5.
# Port buffers stand at the ports and are left. The caller legalizes.
source [file join $::env(SMMU_FLOW) bus_layers.tcl]

proc bus_repeaters_out_of_column {bus_net_names} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($::env(SMMU_MACRO_HALO) * $dbu)}]
    set reach [expr {round($::env(SMMU_BUS_COLUMN_REACH) * $dbu)}]
    set gap [expr {2 * $dbu}]

    set macros {}
    foreach inst [$block getInsts] {
        if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $macros]} {
        error "bus repeaters: no SRAM found"
    }
    set field_low [tcl::mathfunc::min {*}[lmap box $macros {lindex $box 1}]]
    set field_high [tcl::mathfunc::max {*}[lmap box $macros {lindex $box 3}]]

    set bus [dict create]
    foreach name $bus_net_names {
        dict set bus $name 1
    }

    set moved 0
    set distance 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $master] || [$inst isFixed]} continue
        if {[regexp {^(output|input|port_buffer_)} [$inst getName]]} continue
        set on_bus 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [dict exists $bus [$net getName]]} {
                set on_bus 1
                break
            }
        }
        if {!$on_bus} continue

        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y <= $field_low - $halo || $y >= $field_high + $halo} continue

        # the column at this height: the macros within reach above and below
        set west ""
        set east ""
        foreach macro $macros {
            lassign $macro x0 y0 x1 y1
            if {$y < $y0 - $reach || $y > $y1 + $reach} continue
            set west [expr {$west eq "" ? $x0 : min($west, $x0)}]
            set east [expr {$east eq "" ? $x1 : max($east, $x1)}]
        }
        if {$west eq "" || $x <= $west - $halo || $x >= $east + $halo} continue

        set width [expr {[$box xMax] - [$box xMin]}]
        set to_west [expr {$west - $halo - $gap - $width}]
        set to_east [expr {$east + $halo + $gap}]
        set target [expr {$x - $to_west < $to_east - $x ? $to_west : $to_east}]
        set distance [expr {$distance + abs($target - [$box xMin])}]
        $inst setLocation $target [$box yMin]
        incr moved
    }
    puts [format "bus repeaters: %d cells of the translated buses moved out of the macro column, %.0f um in all" \
        $moved [expr {$distance / double($dbu)}]]
    return $moved
}

bus_repeaters_out_of_column $bus
