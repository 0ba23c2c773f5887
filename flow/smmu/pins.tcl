set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc partition_pin_y {block port_name} {
    set net [[$block findBTerm $port_name] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "smmu_tu"} {
            set box [$iterm getBBox]
            return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    error "pins: $port_name reaches no partition pin"
}

# west and east edges
# Each AXI port sits at the height of the partition pin that it joins, so that
# the master's bus and the translated bus run straight across.
set west [expr {[$die xMin] / double($dbu)}]
set east [expr {[$die xMax] / double($dbu)}]
set west_count 0
set east_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^s[0-3]_axi_} $name]} {
        set y [expr {[partition_pin_y $block $name] / double($dbu)}]
        place_pin -pin_name $name -layer Metal3 -location [list $west $y] -pin_size {1.0 0.2} -force_to_die_boundary
        incr west_count
    } elseif {[regexp {^m[0-3]_axi_} $name]} {
        set y [expr {[partition_pin_y $block $name] / double($dbu)}]
        place_pin -pin_name $name -layer Metal3 -location [list $east $y] -pin_size {1.0 0.2} -force_to_die_boundary
        incr east_count
    }
}

# south edge, east of the column: scan and clocks, walk master, interrupt, registers
set south_groups {
    {scan_in\[([0-9]|1[0-9])\]|scan_out\[([0-9]|1[0-9])\]|scan_en|test_mode}
    {^clk$|^rst_n$}
    {^w_axi_}
    {^irq$}
    {^apb_|^pclk$|^presetn$|scan_in\[20\]|scan_out\[20\]}
}
set south_pins {}
foreach pattern $south_groups {
    set group {}
    foreach bterm [$block getBTerms] {
        if {[regexp $pattern [$bterm getName]]} {
            lappend group [$bterm getName]
        }
    }
    lappend south_pins {*}[lsort -dictionary $group]
}

set column_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "smmu_tu"} {
        set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
    }
}
set first [expr {$column_east / double($dbu) + 20}]
set last [expr {[$core xMax] / double($dbu) - 20}]
set pitch [expr {floor(($last - $first) / [llength $south_pins] / 0.48) * 0.48}]
set bottom [expr {[$die yMin] / double($dbu)}]
set x $first
foreach name $south_pins {
    place_pin -pin_name $name -layer Metal2 -location [list $x $bottom] -pin_size {0.2 1.0} -force_to_die_boundary
    set x [expr {$x + $pitch}]
}

set placed [expr {$west_count + $east_count + [llength $south_pins]}]
set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
puts "pins: $west_count west, $east_count east, [llength $south_pins] south at a pitch of $pitch um"
if {$placed != $signals} {
    error "pins: placed $placed of $signals ports"
}
